// Small block for the view-checks test (tests/view_checks.tcl), written for it:
// two clock buffers, a two-buffer input path, a bus input and a clocked output.
module view_block(input clk, input d, input [1:0] a, output q);
  wire c1, c2, d1, d2, qn, qn2, qn3;
  BUFx4_ASAP7_75t_R cb1(.A(clk), .Y(c1));
  BUFx4_ASAP7_75t_R cb2(.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R db1(.A(d), .Y(d1));
  BUFx2_ASAP7_75t_R db2(.A(d1), .Y(d2));
  DFFHQNx1_ASAP7_75t_R r(.CLK(c2), .D(d2), .QN(qn));
  DFFHQNx1_ASAP7_75t_R r2(.CLK(c1), .D(a[0]), .QN(qn2));
  DFFHQNx1_ASAP7_75t_R r3(.CLK(c2), .D(a[1]), .QN(qn3));
  BUFx2_ASAP7_75t_R ob(.A(qn), .Y(q));
endmodule
