module mxu_cluster_staging (
  input clk,
  input rst_n,
  input scan_en,
  input [4:0] sram_ce,
  input [4:0] sram_we,
  input [39:0] sram_addr,
  input [639:0] sram_wdata,
  output [639:0] sram_rdata,
  input bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output [5:0] bist_fail,
  output [47:0] bist_fail_addr
);

  genvar b;

  // weight banks
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      mxu_sram_256x128 u_bank (
        .clk(clk),
        .rst_n(rst_n),
        .ce(sram_ce[b]),
        .we(sram_we[b]),
        .addr(sram_addr[8*b+7:8*b]),
        .wdata(sram_wdata[128*b+127:128*b]),
        .rdata(sram_rdata[128*b+127:128*b]),
        .bist_active(bist_active),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[b]),
        .bist_fail_addr(bist_fail_addr[8*b+7:8*b]),
        .scan_en(scan_en)
      );
    end
  endgenerate

  // activation pair, one 128-bit word
  mxu_sram_256x64 u_activation_low (
    .clk(clk),
    .rst_n(rst_n),
    .ce(sram_ce[4]),
    .we(sram_we[4]),
    .addr(sram_addr[39:32]),
    .wdata(sram_wdata[575:512]),
    .rdata(sram_rdata[575:512]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4]),
    .bist_fail_addr(bist_fail_addr[39:32]),
    .scan_en(scan_en)
  );

  mxu_sram_256x64 u_activation_high (
    .clk(clk),
    .rst_n(rst_n),
    .ce(sram_ce[4]),
    .we(sram_we[4]),
    .addr(sram_addr[39:32]),
    .wdata(sram_wdata[639:576]),
    .rdata(sram_rdata[639:576]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5]),
    .bist_fail_addr(bist_fail_addr[47:40]),
    .scan_en(scan_en)
  );

endmodule
