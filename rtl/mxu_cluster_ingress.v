module mxu_cluster_ingress (
  input clk,
  input rst_n,
  input scan_en,
  input hold,
  input noc_in_valid,
  output noc_in_ready,
  input noc_in_head,
  input [255:0] noc_in_data,
  output [4:0] write_valid,
  output [39:0] write_row,
  output [639:0] write_data,
  input [4:0] write_grant,
  output [3:0] command_valid,
  output [36:0] command_data,
  input [3:0] command_ready,
  output [2:0] error_event,
  output drop_event,
  output idle
);

  // skid buffer
  reg ready;
  reg buffer_valid;
  reg buffer_head;
  reg skid_valid;
  reg skid_head;
  wire [255:0] buffer_data;
  wire [255:0] skid_data;
  wire flit_done;

  assign noc_in_ready = ready & rst_n;

  wire accept = noc_in_valid & noc_in_ready;
  wire load_buffer = ~buffer_valid | flit_done;
  wire skid_valid_next = ~load_buffer & (skid_valid | accept);
  wire buffer_valid_next = load_buffer ? (skid_valid | accept) : buffer_valid;
  wire buffer_head_next = load_buffer ? (skid_valid ? skid_head : noc_in_head) : buffer_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      buffer_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~skid_valid_next & ~hold;
      buffer_valid <= buffer_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always @(posedge clk) begin
    buffer_head <= buffer_head_next;
    if (!skid_valid)
      skid_head <= noc_in_head;
  end

  mxu_cluster_gated_register #(.WIDTH(256)) u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .load(load_buffer),
    .d(skid_valid ? skid_data : noc_in_data),
    .q(buffer_data)
  );

  mxu_cluster_gated_register #(.WIDTH(256)) u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .load(~skid_valid),
    .d(noc_in_data),
    .q(skid_data)
  );

  // flit decode
  wire [3:0] kind = buffer_data[3:0];
  wire [1:0] tile = buffer_data[5:4];
  wire [1:0] op = buffer_data[7:6];

  wire is_head = buffer_valid & buffer_head;
  wire is_payload = buffer_valid & ~buffer_head;
  wire head_write = is_head & ((kind == 4'd1) | (kind == 4'd2));
  wire head_command = is_head & (kind == 4'd3) & (op != 2'd3);
  wire head_bad_op = is_head & (kind == 4'd3) & (op == 2'd3);
  wire head_unknown = is_head & (kind != 4'd1) & (kind != 4'd2) & (kind != 4'd3);

  // packet state
  reg active;
  reg writing;
  reg weight;
  reg [7:0] remaining;
  reg more;
  reg [9:0] address0;
  reg [9:0] address1;
  reg [7:0] row2;
  reg [7:0] row3;
  reg [3:0] bank0;
  reg [1:0] word_done;
  reg [1:0] skid_done;

  // writing marks a payload flit of an open packet, kept in its own flop
  // so that the bank requests start from flops
  wire payload_write = writing;
  wire payload_drop = is_payload & ~active;

  // staging writes, weights word-interleaved over the banks. The flit in
  // the skid register is the next one of the same packet whenever the
  // current one is not the last, and its two words go to the other two
  // banks, so both flits are written at once and any free bank can be used.
  wire [3:0] bank1 = {bank0[2:0], bank0[3]};
  wire [3:0] bank2 = {bank0[1:0], bank0[3:2]};
  wire [3:0] bank3 = {bank1[1:0], bank1[3:2]};
  wire weight_write = payload_write & weight;
  wire activation_write = payload_write & ~weight;
  wire early_write = weight_write & more & skid_valid & ~skid_head;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire first_word = (address0[0] == b[0]);
      wire current = bank0[b] | bank1[b];
      wire [7:0] current_row = first_word ? address0[9:2] : address1[9:2];
      wire [7:0] next_row = first_word ? row2 : row3;
      wire [255:0] flit = current ? buffer_data : skid_data;
      assign write_valid[b] = (weight_write & ((~word_done[0] & bank0[b]) | (~word_done[1] & bank1[b])))
                            | (early_write & ((~skid_done[0] & bank2[b]) | (~skid_done[1] & bank3[b])));
      assign write_row[8*b+7:8*b] = current ? current_row : next_row;
      assign write_data[128*b+127:128*b] = first_word ? flit[127:0] : flit[255:128];
    end
  endgenerate

  assign write_valid[4] = activation_write;
  assign write_row[39:32] = word_done[0] ? address1[7:0] : address0[7:0];
  assign write_data[639:512] = word_done[0] ? buffer_data[255:128] : buffer_data[127:0];

  wire grant0 = weight ? |(write_grant[3:0] & bank0) : write_grant[4] & ~word_done[0];
  wire grant1 = weight ? |(write_grant[3:0] & bank1) : write_grant[4] & word_done[0];
  wire grant2 = early_write & |(write_grant[3:0] & bank2);
  wire grant3 = early_write & |(write_grant[3:0] & bank3);
  wire write_done = (word_done[0] | grant0) & (word_done[1] | grant1);

  // tile commands
  wire [3:0] tile_select;
  assign tile_select[0] = (tile == 2'd0);
  assign tile_select[1] = (tile == 2'd1);
  assign tile_select[2] = (tile == 2'd2);
  assign tile_select[3] = (tile == 2'd3);
  assign command_valid = {4{head_command}} & tile_select;
  assign command_data = {buffer_data[48], buffer_data[47:40], buffer_data[39:32], buffer_data[25:16], buffer_data[15:8], buffer_data[7:6]};
  wire command_taken = head_command & |(command_ready & tile_select);

  assign flit_done = payload_drop
                   | (payload_write & write_done)
                   | head_write
                   | head_bad_op
                   | head_unknown
                   | command_taken;

  wire active_next = head_write
                   | (active & ~is_head & ~(payload_write & write_done & (remaining == 8'd0)));

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      writing <= 1'b0;
      word_done <= 2'b00;
      skid_done <= 2'b00;
    end else begin
      active <= active_next;
      writing <= buffer_valid_next & ~buffer_head_next & active_next;
      if (flit_done) begin
        word_done <= skid_done | {grant3, grant2};
        skid_done <= 2'b00;
      end else begin
        word_done <= word_done | {grant1, grant0};
        skid_done <= skid_done | {grant3, grant2};
      end
    end
  end

  always @(posedge clk) begin
    if (head_write) begin
      weight <= (kind == 4'd1);
      remaining <= buffer_data[39:32];
      more <= (buffer_data[39:32] != 8'd0);
      address0 <= buffer_data[25:16];
      address1 <= buffer_data[25:16] + 10'd1;
      row2 <= buffer_data[25:18] + {7'd0, buffer_data[17]};
      row3 <= buffer_data[25:18] + {7'd0, |buffer_data[17:16]};
      bank0[0] <= (buffer_data[17:16] == 2'd0);
      bank0[1] <= (buffer_data[17:16] == 2'd1);
      bank0[2] <= (buffer_data[17:16] == 2'd2);
      bank0[3] <= (buffer_data[17:16] == 2'd3);
    end else if (payload_write & write_done) begin
      remaining <= remaining - 8'd1;
      more <= (remaining != 8'd1);
      address0 <= address0 + 10'd2;
      address1 <= address1 + 10'd2;
      row2 <= address0[9:2] + 8'd1;
      row3 <= address1[9:2] + 8'd1;
      bank0 <= {bank0[1:0], bank0[3:2]};
    end
  end

  assign error_event[0] = head_unknown;
  assign error_event[1] = is_head & active;
  assign error_event[2] = head_bad_op;
  assign drop_event = payload_drop;
  assign idle = ~buffer_valid & ~skid_valid;

endmodule
