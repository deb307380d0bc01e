module mxu_cluster_dispatch (
  input clk,
  input rst_n,
  input scan_en,
  input push_valid,
  input [36:0] push_data,
  output push_ready,
  output reg job_valid,
  input job_ready,
  output [36:0] job_data,
  output empty
);

  // two commands: the one on the port and one behind it
  reg spare_valid;
  wire [36:0] spare_data;

  wire head_free = ~job_valid | job_ready;
  wire push = push_valid & ~spare_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      job_valid <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push)
      spare_valid <= 1'b1;
  end

  mxu_cluster_gated_register #(.WIDTH(37)) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .load(head_free),
    .d(spare_valid ? spare_data : push_data),
    .q(job_data)
  );

  mxu_cluster_gated_register #(.WIDTH(37)) u_spare (
    .clk(clk),
    .scan_en(scan_en),
    .load(~spare_valid),
    .d(push_data),
    .q(spare_data)
  );

  assign push_ready = ~spare_valid;
  assign empty = ~job_valid;

endmodule
