module mxu_sram_256x128 (
    input          clk,
    input          rst_n,

    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata,

    input          bist_active,
    input          bist_ce,
    input          bist_we,
    input  [7:0]   bist_addr,
    input          bist_data,
    input          bist_check,
    input          bist_expect,
    input          bist_clear,
    output         bist_fail,
    output [7:0]   bist_fail_addr,

    input          scan_en
);

    wire         macro_ce;
    wire         macro_we;
    wire [7:0]   macro_addr;
    wire [127:0] macro_wdata;
    wire [127:0] macro_rdata;

    reg          check_pending;
    reg          check_expect;
    reg  [7:0]   check_addr;
    reg          fail;
    reg  [7:0]   fail_addr;

    wire         all_ones;
    wire         any_one;
    wire         mismatch;

    // pin mux
    assign macro_ce = (bist_active ? bist_ce : ce) & rst_n & ~scan_en;
    assign macro_we = bist_active ? bist_we : we;
    assign macro_addr = bist_active ? bist_addr : addr;
    assign macro_wdata = bist_active ? {128{bist_data}} : wdata;

    fakeram_256x128 u_macro (
        .rd_out (macro_rdata),
        .addr_in(macro_addr),
        .we_in  (macro_we),
        .wd_in  (macro_wdata),
        .clk    (clk),
        .ce_in  (macro_ce)
    );

    assign rdata = macro_rdata;

    // read compare
    always @(posedge clk) begin
        if (!rst_n) begin
            check_pending <= 1'b0;
            check_expect <= 1'b0;
            check_addr <= 8'd0;
        end else begin
            check_pending <= bist_check;
            check_expect <= bist_expect;
            check_addr <= bist_addr;
        end
    end

    assign all_ones = &macro_rdata;
    assign any_one = |macro_rdata;
    assign mismatch = check_pending & (check_expect ? ~all_ones : any_one);

    // fail record
    // the flag is an OR rather than an if, so that an unknown read shows as an unknown flag in simulation
    always @(posedge clk) begin
        if (!rst_n || bist_clear) begin
            fail <= 1'b0;
        end else begin
            fail <= fail | mismatch;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || bist_clear) begin
            fail_addr <= 8'd0;
        end else if (mismatch && !fail) begin
            fail_addr <= check_addr;
        end
    end

    assign bist_fail = fail;
    assign bist_fail_addr = fail_addr;

endmodule
