module mxu_cluster_regport (
  input reg_clk,
  input reg_domain_reg_rst_n,
  input reg_domain_core_rst_n,
  input reg_req,
  output reg_ack,
  input reg_write,
  input [7:0] reg_addr,
  input [31:0] reg_wdata,
  output [31:0] reg_rdata,
  input clk,
  input rst_n,
  input core_domain_reg_rst_n,
  input scan_en,
  output access,
  output access_write,
  output [7:0] access_addr,
  output [31:0] access_wdata,
  input [31:0] access_rdata
);

  // core side
  wire request_seen;

  mxu_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d(reg_req),
    .q(request_seen)
  );

  reg captured;
  reg core_ack;
  wire capture = request_seen & ~captured & ~core_ack & core_domain_reg_rst_n;

  always @(posedge clk) begin
    if (!rst_n || !core_domain_reg_rst_n) begin
      captured <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      captured <= capture;
      if (captured)
        core_ack <= 1'b1;
      else if (!request_seen)
        core_ack <= 1'b0;
    end
  end

  // address and data are held by the master until reg_ack
  wire [40:0] request_fields;

  mxu_cluster_gated_register #(.WIDTH(41)) u_request (
    .clk(clk),
    .scan_en(scan_en),
    .load(capture),
    .d({reg_write, reg_addr, reg_wdata}),
    .q(request_fields)
  );

  assign access = captured & core_domain_reg_rst_n;
  assign access_write = request_fields[40];
  assign access_addr = request_fields[39:32];
  assign access_wdata = request_fields[31:0];

  wire [31:0] core_rdata;

  mxu_cluster_gated_register #(.WIDTH(32)) u_core_rdata (
    .clk(clk),
    .scan_en(scan_en),
    .load(access),
    .d(access_write ? 32'd0 : access_rdata),
    .q(core_rdata)
  );

  // register clock side
  wire ack_seen;

  mxu_sync #(.WIDTH(1)) u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  wire handshake_rst_n = reg_domain_reg_rst_n & reg_domain_core_rst_n;
  reg ack;
  reg [31:0] rdata;

  always @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      ack <= 1'b0;
      rdata <= 32'd0;
    end else begin
      ack <= ack_seen;
      if (ack_seen & ~ack)
        rdata <= core_rdata;
    end
  end

  assign reg_ack = ack & handshake_rst_n;
  assign reg_rdata = rdata;

endmodule
