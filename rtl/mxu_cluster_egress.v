module mxu_cluster_egress (
  input clk,
  input rst_n,
  input scan_en,
  input [3:0] res_valid,
  output [3:0] res_ready,
  input [3:0] res_head,
  input [511:0] res_data,
  output res_out_valid,
  input res_out_ready,
  output reg res_out_head,
  output [127:0] res_out_data,
  output idle
);

  wire [3:0] pop;
  wire [511:0] front;
  wire [3:0] record_ready;
  wire [3:0] queue_empty;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_queue
      mxu_cluster_result_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .res_valid(res_valid[i]),
        .res_ready(res_ready[i]),
        .res_head(res_head[i]),
        .res_data(res_data[128*i+127:128*i]),
        .pop(pop[i]),
        .front(front[128*i+127:128*i]),
        .record_ready(record_ready[i]),
        .empty(queue_empty[i])
      );
    end
  endgenerate

  // round robin per record over ready flags held for one cycle, so the
  // choice starts from flops. A queue just popped sits out one cycle.
  reg [3:0] ready_seen;
  reg sending;
  reg [3:0] current;
  reg [1:0] remaining;
  reg [3:0] above_last;

  wire [3:0] preferred = ready_seen & above_last;
  wire [3:0] candidates = (preferred != 4'd0) ? preferred : ready_seen;
  wire [3:0] winner;
  assign winner[0] = candidates[0];
  assign winner[1] = candidates[1] & ~candidates[0];
  assign winner[2] = candidates[2] & ~|candidates[1:0];
  assign winner[3] = candidates[3] & ~|candidates[2:0];

  wire [3:0] choice = sending ? current : winner;
  wire available = sending | |ready_seen;

  // output register
  reg out_valid;
  wire load = ~out_valid | res_out_ready;
  wire advance = load & available;
  assign pop = {4{advance}} & choice;

  wire [127:0] selected = ({128{choice[0]}} & front[127:0])
                        | ({128{choice[1]}} & front[255:128])
                        | ({128{choice[2]}} & front[383:256])
                        | ({128{choice[3]}} & front[511:384]);
  wire [1:0] choice_index = {choice[3] | choice[2], choice[3] | choice[1]};
  wire job_result = (selected[1:0] == 2'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 4'd0;
      out_valid <= 1'b0;
      res_out_head <= 1'b0;
      sending <= 1'b0;
      remaining <= 2'd0;
      above_last <= 4'b1111;
    end else begin
      ready_seen <= record_ready & ~pop;
      if (load)
        out_valid <= available;
      if (advance) begin
        res_out_head <= ~sending;
        if (sending) begin
          remaining <= remaining - 2'd1;
          sending <= (remaining != 2'd1);
        end else begin
          remaining <= 2'd3;
          sending <= job_result;
          above_last <= {|winner[2:0], |winner[1:0], winner[0], 1'b0};
        end
      end
    end
  end

  always @(posedge clk) begin
    if (advance & ~sending)
      current <= winner;
  end

  // tile number goes into the head flit
  wire [127:0] flit = sending ? selected : {selected[127:6], choice_index, selected[3:0]};

  // the output register loads on res_out_ready, which arrives late from the
  // port, so it takes an enable rather than a clock gate whose early clock
  // would cut the port's budget short
  reg [127:0] out_data;

  always @(posedge clk) begin
    if (advance)
      out_data <= flit;
  end

  assign res_out_data = out_data;

  assign res_out_valid = out_valid & rst_n;
  assign idle = ~out_valid & ~sending & &queue_empty;

endmodule
