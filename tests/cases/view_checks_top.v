// Level above the block of view_checks_block.v: a launch register whose output
// reaches every block input through one buffer, and a capture register on the
// block's clocked output.
module view_top(input clk, input x, output y);
  wire c1, ln, b1, q;
  BUFx4_ASAP7_75t_R tb(.A(clk), .Y(c1));
  DFFHQNx1_ASAP7_75t_R lr(.CLK(c1), .D(x), .QN(ln));
  BUFx2_ASAP7_75t_R bb(.A(ln), .Y(b1));
  view_block u(.clk(c1), .d(b1), .a({b1, b1}), .q(q));
  DFFHQNx1_ASAP7_75t_R cr(.CLK(c1), .D(q), .QN(y));
endmodule
