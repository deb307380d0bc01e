module mxu_reset_sync (
    input  clk,
    input  rst_in_n,
    output rst_out_n
);

    // the pin is sampled like any foreign signal, so assertion also takes two edges
    mxu_sync #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .d  (rst_in_n),
        .q  (rst_out_n)
    );

endmodule
