module mxu_cluster_result_queue (
  input clk,
  input rst_n,
  input scan_en,
  input res_valid,
  output reg res_ready,
  input res_head,
  input [127:0] res_data,
  input pop,
  output [127:0] front,
  output record_ready,
  output empty
);

  // four flits, one whole job record
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  wire [1:0] write_slot = write_pointer[1:0];
  wire [1:0] read_slot = read_pointer[1:0];
  wire [2:0] count = write_pointer - read_pointer;
  wire [128:0] entry0;
  wire [128:0] entry1;
  wire [128:0] entry2;
  wire [128:0] entry3;

  // ready ignores this cycle's pop, so res_out_ready stays out of its path
  wire push = res_valid & res_ready;
  wire full_after_push = count[2] | ((count == 3'd3) & push);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      res_ready <= 1'b1;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      res_ready <= ~full_after_push;
    end
  end

  wire [128:0] incoming = {res_head, res_data};

  mxu_cluster_gated_register #(.WIDTH(129)) u_entry0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & (write_slot == 2'd0)),
    .d(incoming),
    .q(entry0)
  );

  mxu_cluster_gated_register #(.WIDTH(129)) u_entry1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & (write_slot == 2'd1)),
    .d(incoming),
    .q(entry1)
  );

  mxu_cluster_gated_register #(.WIDTH(129)) u_entry2 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & (write_slot == 2'd2)),
    .d(incoming),
    .q(entry2)
  );

  mxu_cluster_gated_register #(.WIDTH(129)) u_entry3 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & (write_slot == 2'd3)),
    .d(incoming),
    .q(entry3)
  );

  reg [128:0] front_entry;
  always @(*) begin
    case (read_slot)
      2'd1: front_entry = entry1;
      2'd2: front_entry = entry2;
      2'd3: front_entry = entry3;
      default: front_entry = entry0;
    endcase
  end

  assign front = front_entry[127:0];

  // a job result waits until all four flits are here, so it leaves without gaps
  wire job_result = (front_entry[1:0] == 2'd1);
  assign record_ready = (count != 3'd0) & front_entry[128] & (~job_result | count[2]);
  assign empty = (count == 3'd0);

endmodule
