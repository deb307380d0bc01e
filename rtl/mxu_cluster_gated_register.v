module mxu_cluster_gated_register #(
  parameter WIDTH = 1
) (
  input clk,
  input scan_en,
  input load,
  input [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  wire gated_clk;

  mxu_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  always @(posedge gated_clk)
    q <= d;

endmodule
