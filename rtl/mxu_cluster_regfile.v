module mxu_cluster_regfile #(
  parameter LANES = 12
) (
  input clk,
  input rst_n,
  input scan_en,
  input access,
  input access_write,
  input [7:0] access_addr,
  input [31:0] access_wdata,
  output reg [31:0] access_rdata,
  input [3:0] tile_idle,
  input ingress_idle,
  input bist_running,
  input bist_done,
  input bist_failed,
  input [21:0] bist_fail,
  input [175:0] bist_fail_addr,
  input [2:0] error_event,
  input drop_event,
  output bist_start
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_SCRATCH = 8'h01;
  localparam [7:0] ADDR_STATUS = 8'h02;
  localparam [7:0] ADDR_ERROR = 8'h03;
  localparam [7:0] ADDR_BIST_CTRL = 8'h04;
  localparam [7:0] ADDR_DROPPED = 8'h05;
  localparam [7:0] ADDR_BIST_RESULT = 8'h10;

  wire write = access & access_write;

  // scratch
  wire [31:0] scratch;

  mxu_cluster_gated_register #(.WIDTH(32)) u_scratch (
    .clk(clk),
    .scan_en(scan_en),
    .load(~rst_n | (write & (access_addr == ADDR_SCRATCH))),
    .d(rst_n ? access_wdata : 32'd0),
    .q(scratch)
  );

  // error flags, write 1 to clear, a new event wins
  reg [2:0] error;
  wire [2:0] error_clear = (write & (access_addr == ADDR_ERROR)) ? access_wdata[2:0] : 3'b000;

  // dropped payload flits, saturating
  reg [15:0] dropped;

  // events are registered first, which keeps the ingress decode off the counter
  reg [2:0] error_seen;
  reg drop_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 3'b000;
      drop_seen <= 1'b0;
      error <= 3'b000;
      dropped <= 16'd0;
    end else begin
      error_seen <= error_event;
      drop_seen <= drop_event;
      error <= (error & ~error_clear) | error_seen;
      if (drop_seen & (dropped != 16'hffff))
        dropped <= dropped + 16'd1;
    end
  end

  assign bist_start = write & (access_addr == ADDR_BIST_CTRL) & access_wdata[0];

  // read
  wire [7:0] result_index = access_addr - ADDR_BIST_RESULT;
  wire result_hit = (access_addr >= ADDR_BIST_RESULT) & (result_index < 8'd22);

  always @(*) begin
    access_rdata = 32'd0;
    case (access_addr)
      ADDR_ID: access_rdata = {16'h4d58, 8'd4, LANES[7:0]};
      ADDR_SCRATCH: access_rdata = scratch;
      ADDR_STATUS: access_rdata = {21'd0, bist_failed, bist_done, bist_running, 3'd0, ingress_idle, tile_idle};
      ADDR_ERROR: access_rdata = {29'd0, error};
      ADDR_BIST_CTRL: access_rdata = {31'd0, bist_running};
      ADDR_DROPPED: access_rdata = {16'd0, dropped};
      default: access_rdata = 32'd0;
    endcase
    if (result_hit)
      access_rdata = {22'd0, bist_done, bist_fail[result_index[4:0]], bist_fail_addr[8*result_index[4:0] +: 8]};
  end

endmodule
