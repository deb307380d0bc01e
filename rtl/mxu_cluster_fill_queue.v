module mxu_cluster_fill_queue (
  input clk,
  input rst_n,
  input scan_en,
  input request_valid,
  input [2:0] request_target,
  input [7:0] request_addr,
  input [1:0] request_tag,
  input grant,
  output reg [4:0] head_request,
  output reg [7:0] head_addr,
  output reg [1:0] head_tag,
  output empty
);

  // target decode, activation staging for 4 and above
  wire [4:0] incoming_target;
  assign incoming_target[0] = ~request_target[2] & (request_target[1:0] == 2'd0);
  assign incoming_target[1] = ~request_target[2] & (request_target[1:0] == 2'd1);
  assign incoming_target[2] = ~request_target[2] & (request_target[1:0] == 2'd2);
  assign incoming_target[3] = ~request_target[2] & (request_target[1:0] == 2'd3);
  assign incoming_target[4] = request_target[2];

  wire [14:0] incoming = {request_tag, request_addr, incoming_target};

  // backing store behind the head, three entries
  reg [1:0] write_slot;
  reg [1:0] read_slot;
  reg [1:0] count;
  wire [14:0] entry0;
  wire [14:0] entry1;
  wire [14:0] entry2;

  reg head_valid;
  wire head_free = ~head_valid | grant;
  wire backing_empty = (count == 2'd0);
  wire bypass = head_free & backing_empty;
  wire push = request_valid & ~bypass;
  wire pop = head_free & ~backing_empty;

  wire [1:0] write_next = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
  wire [1:0] read_next = (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push)
        write_slot <= write_next;
      if (pop)
        read_slot <= read_next;
      if (push & ~pop)
        count <= count + 2'd1;
      else if (pop & ~push)
        count <= count - 2'd1;
    end
  end

  mxu_cluster_gated_register #(.WIDTH(15)) u_entry0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & (write_slot == 2'd0)),
    .d(incoming),
    .q(entry0)
  );

  mxu_cluster_gated_register #(.WIDTH(15)) u_entry1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & (write_slot == 2'd1)),
    .d(incoming),
    .q(entry1)
  );

  mxu_cluster_gated_register #(.WIDTH(15)) u_entry2 (
    .clk(clk),
    .scan_en(scan_en),
    .load(push & (write_slot == 2'd2)),
    .d(incoming),
    .q(entry2)
  );

  reg [14:0] backing_head;
  always @(*) begin
    case (read_slot)
      2'd1: backing_head = entry1;
      2'd2: backing_head = entry2;
      default: backing_head = entry0;
    endcase
  end

  // head register, loaded straight from the port when the queue is empty
  wire [14:0] head_next = backing_empty ? incoming : backing_head;

  // the request bits carry the valid, so the arbiters see flop outputs
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_request <= 5'd0;
    end else if (head_free) begin
      head_valid <= request_valid | ~backing_empty;
      head_request <= (request_valid | ~backing_empty) ? head_next[4:0] : 5'd0;
    end
  end

  always @(posedge clk) begin
    if (head_free) begin
      head_addr <= head_next[12:5];
      head_tag <= head_next[14:13];
    end
  end

  assign empty = ~head_valid;

endmodule
