module mxu_sram_256x64 (
    input          clk,
    input          rst_n,

    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [63:0]  wdata,
    output [63:0]  rdata,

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
    wire [63:0]  macro_wdata;
    wire [63:0]  macro_rdata;

    mxu_sram_collar #(
        .WIDTH(64)
    ) u_collar (
        .clk           (clk),
        .rst_n         (rst_n),
        .ce            (ce),
        .we            (we),
        .addr          (addr),
        .wdata         (wdata),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail),
        .bist_fail_addr(bist_fail_addr),
        .scan_en       (scan_en),
        .macro_ce      (macro_ce),
        .macro_we      (macro_we),
        .macro_addr    (macro_addr),
        .macro_wdata   (macro_wdata),
        .macro_rdata   (macro_rdata)
    );

    fakeram_256x64 u_macro (
        .rd_out (macro_rdata),
        .addr_in(macro_addr),
        .we_in  (macro_we),
        .wd_in  (macro_wdata),
        .clk    (clk),
        .ce_in  (macro_ce)
    );

    assign rdata = macro_rdata;

endmodule
