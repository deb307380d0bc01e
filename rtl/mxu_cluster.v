module mxu_cluster (
  input clk,
  input rst_n,
  input reg_clk,
  input reg_rst_n,
  input noc_in_valid,
  output noc_in_ready,
  input noc_in_head,
  input [255:0] noc_in_data,
  output res_out_valid,
  input res_out_ready,
  output res_out_head,
  output [127:0] res_out_data,
  input reg_req,
  output reg_ack,
  input reg_write,
  input [7:0] reg_addr,
  input [31:0] reg_wdata,
  output [31:0] reg_rdata,
  input scan_en,
  input [20:0] scan_in,
  output [20:0] scan_out
);

  // resets, each into both domains
  wire core_rst_n;
  wire core_reg_rst_n;
  wire reg_core_rst_n;
  wire reg_reg_rst_n;

  mxu_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  mxu_reset_sync u_core_reg_reset (
    .clk(clk),
    .rst_in_n(reg_rst_n),
    .rst_out_n(core_reg_rst_n)
  );

  mxu_reset_sync u_reg_core_reset (
    .clk(reg_clk),
    .rst_in_n(rst_n),
    .rst_out_n(reg_core_rst_n)
  );

  mxu_reset_sync u_reg_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .rst_out_n(reg_reg_rst_n)
  );

  // tile ports
  wire [3:0] job_valid;
  wire [3:0] job_ready;
  wire [147:0] job_data;
  wire [3:0] fill_req_valid;
  wire [11:0] fill_req_target;
  wire [31:0] fill_req_addr;
  wire [7:0] fill_req_tag;
  wire [3:0] fill_rsp_valid;
  wire [7:0] fill_rsp_tag;
  wire [511:0] fill_rsp_data;
  wire [3:0] res_valid;
  wire [3:0] res_ready;
  wire [3:0] res_head;
  wire [511:0] res_data;
  wire [3:0] tile_idle;
  reg [3:0] tile_idle_seen;
  wire tile_bist_start;
  wire [3:0] tile_bist_done;
  wire [15:0] tile_bist_fail;
  wire [127:0] tile_bist_fail_addr;

  // ingress
  wire bist_running;
  wire [4:0] write_valid;
  wire [39:0] write_row;
  wire [639:0] write_data;
  wire [4:0] write_grant;
  wire [3:0] command_valid;
  wire [36:0] command_data;
  wire [3:0] command_ready;
  wire [2:0] error_event;
  wire drop_event;
  wire ingress_idle;

  mxu_cluster_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(bist_running),
    .noc_in_valid(noc_in_valid),
    .noc_in_ready(noc_in_ready),
    .noc_in_head(noc_in_head),
    .noc_in_data(noc_in_data),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_data(write_data),
    .write_grant(write_grant),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_ready(command_ready),
    .error_event(error_event),
    .drop_event(drop_event),
    .idle(ingress_idle)
  );

  // command queues
  wire [3:0] dispatch_empty;

  mxu_cluster_dispatch u_dispatch0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(command_valid[0]),
    .push_data(command_data),
    .push_ready(command_ready[0]),
    .job_valid(job_valid[0]),
    .job_ready(job_ready[0]),
    .job_data(job_data[36:0]),
    .empty(dispatch_empty[0])
  );

  mxu_cluster_dispatch u_dispatch1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(command_valid[1]),
    .push_data(command_data),
    .push_ready(command_ready[1]),
    .job_valid(job_valid[1]),
    .job_ready(job_ready[1]),
    .job_data(job_data[73:37]),
    .empty(dispatch_empty[1])
  );

  mxu_cluster_dispatch u_dispatch2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(command_valid[2]),
    .push_data(command_data),
    .push_ready(command_ready[2]),
    .job_valid(job_valid[2]),
    .job_ready(job_ready[2]),
    .job_data(job_data[110:74]),
    .empty(dispatch_empty[2])
  );

  mxu_cluster_dispatch u_dispatch3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(command_valid[3]),
    .push_data(command_data),
    .push_ready(command_ready[3]),
    .job_valid(job_valid[3]),
    .job_ready(job_ready[3]),
    .job_data(job_data[147:111]),
    .empty(dispatch_empty[3])
  );

  // bank crossbar
  wire [4:0] sram_ce;
  wire [4:0] sram_we;
  wire [39:0] sram_addr;
  wire [639:0] sram_rdata;
  wire [4:0] read_valid;
  wire [19:0] read_tile;
  wire [9:0] read_tag;
  wire crossbar_idle;

  mxu_cluster_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_req_valid(fill_req_valid),
    .fill_req_target(fill_req_target),
    .fill_req_addr(fill_req_addr),
    .fill_req_tag(fill_req_tag),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_grant(write_grant),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_tag(read_tag),
    .idle(crossbar_idle)
  );

  // staging memories
  wire bist_active;
  wire bist_ce;
  wire bist_we;
  wire [7:0] bist_addr;
  wire bist_data;
  wire bist_check;
  wire bist_expect;
  wire bist_clear;
  wire [5:0] collar_fail;
  wire [47:0] collar_fail_addr;

  mxu_cluster_staging u_staging (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(write_data),
    .sram_rdata(sram_rdata),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(collar_fail),
    .bist_fail_addr(collar_fail_addr)
  );

  // read data back to the tiles
  wire return_idle;

  mxu_cluster_return u_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_tile(read_tile),
    .read_tag(read_tag),
    .sram_rdata(sram_rdata),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_tag(fill_rsp_tag),
    .fill_rsp_data(fill_rsp_data),
    .idle(return_idle)
  );

  // result egress
  wire egress_idle;

  mxu_cluster_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_head(res_head),
    .res_data(res_data),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_head(res_out_head),
    .res_out_data(res_out_data),
    .idle(egress_idle)
  );

  // register port
  wire access;
  wire access_write;
  wire [7:0] access_addr;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;

  mxu_cluster_regport u_regport (
    .reg_clk(reg_clk),
    .reg_domain_reg_rst_n(reg_reg_rst_n),
    .reg_domain_core_rst_n(reg_core_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_domain_reg_rst_n(core_reg_rst_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  wire bist_start_request;
  wire bist_done;
  wire bist_failed;
  wire [21:0] result_fail;
  wire [175:0] result_fail_addr;

  mxu_cluster_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .tile_idle(tile_idle_seen & dispatch_empty),
    .ingress_idle(ingress_idle),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail(result_fail),
    .bist_fail_addr(result_fail_addr),
    .error_event(error_event),
    .drop_event(drop_event),
    .bist_start(bist_start_request)
  );

  // memory test
  always @(posedge clk) begin
    if (!core_rst_n)
      tile_idle_seen <= 4'd0;
    else
      tile_idle_seen <= tile_idle;
  end

  wire drained = ingress_idle & (&dispatch_empty) & crossbar_idle & return_idle & (&tile_idle_seen) & egress_idle;

  mxu_cluster_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start_request(bist_start_request),
    .drained(drained),
    .running(bist_running),
    .done(bist_done),
    .failed(bist_failed),
    .tile_bist_start(tile_bist_start),
    .tile_bist_done(tile_bist_done),
    .tile_bist_fail(tile_bist_fail),
    .tile_bist_fail_addr(tile_bist_fail_addr),
    .collar_fail(collar_fail),
    .collar_fail_addr(collar_fail_addr),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .result_fail(result_fail),
    .result_fail_addr(result_fail_addr)
  );

  // tiles

  mxu_tile u_tile0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_valid(job_valid[0]),
    .job_ready(job_ready[0]),
    .job_data(job_data[36:0]),
    .fill_req_valid(fill_req_valid[0]),
    .fill_req_target(fill_req_target[2:0]),
    .fill_req_addr(fill_req_addr[7:0]),
    .fill_req_tag(fill_req_tag[1:0]),
    .fill_rsp_valid(fill_rsp_valid[0]),
    .fill_rsp_tag(fill_rsp_tag[1:0]),
    .fill_rsp_data(fill_rsp_data[127:0]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_head(res_head[0]),
    .res_data(res_data[127:0]),
    .idle(tile_idle[0]),
    .bist_start(tile_bist_start),
    .bist_done(tile_bist_done[0]),
    .bist_fail(tile_bist_fail[3:0]),
    .bist_fail_addr(tile_bist_fail_addr[31:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:5]),
    .scan_out(scan_out[8:5])
  );

  mxu_tile u_tile1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_valid(job_valid[1]),
    .job_ready(job_ready[1]),
    .job_data(job_data[73:37]),
    .fill_req_valid(fill_req_valid[1]),
    .fill_req_target(fill_req_target[5:3]),
    .fill_req_addr(fill_req_addr[15:8]),
    .fill_req_tag(fill_req_tag[3:2]),
    .fill_rsp_valid(fill_rsp_valid[1]),
    .fill_rsp_tag(fill_rsp_tag[3:2]),
    .fill_rsp_data(fill_rsp_data[255:128]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_head(res_head[1]),
    .res_data(res_data[255:128]),
    .idle(tile_idle[1]),
    .bist_start(tile_bist_start),
    .bist_done(tile_bist_done[1]),
    .bist_fail(tile_bist_fail[7:4]),
    .bist_fail_addr(tile_bist_fail_addr[63:32]),
    .scan_en(scan_en),
    .scan_in(scan_in[12:9]),
    .scan_out(scan_out[12:9])
  );

  mxu_tile u_tile2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_valid(job_valid[2]),
    .job_ready(job_ready[2]),
    .job_data(job_data[110:74]),
    .fill_req_valid(fill_req_valid[2]),
    .fill_req_target(fill_req_target[8:6]),
    .fill_req_addr(fill_req_addr[23:16]),
    .fill_req_tag(fill_req_tag[5:4]),
    .fill_rsp_valid(fill_rsp_valid[2]),
    .fill_rsp_tag(fill_rsp_tag[5:4]),
    .fill_rsp_data(fill_rsp_data[383:256]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_head(res_head[2]),
    .res_data(res_data[383:256]),
    .idle(tile_idle[2]),
    .bist_start(tile_bist_start),
    .bist_done(tile_bist_done[2]),
    .bist_fail(tile_bist_fail[11:8]),
    .bist_fail_addr(tile_bist_fail_addr[95:64]),
    .scan_en(scan_en),
    .scan_in(scan_in[16:13]),
    .scan_out(scan_out[16:13])
  );

  mxu_tile u_tile3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_valid(job_valid[3]),
    .job_ready(job_ready[3]),
    .job_data(job_data[147:111]),
    .fill_req_valid(fill_req_valid[3]),
    .fill_req_target(fill_req_target[11:9]),
    .fill_req_addr(fill_req_addr[31:24]),
    .fill_req_tag(fill_req_tag[7:6]),
    .fill_rsp_valid(fill_rsp_valid[3]),
    .fill_rsp_tag(fill_rsp_tag[7:6]),
    .fill_rsp_data(fill_rsp_data[511:384]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_head(res_head[3]),
    .res_data(res_data[511:384]),
    .idle(tile_idle[3]),
    .bist_start(tile_bist_start),
    .bist_done(tile_bist_done[3]),
    .bist_fail(tile_bist_fail[15:12]),
    .bist_fail_addr(tile_bist_fail_addr[127:96]),
    .scan_en(scan_en),
    .scan_in(scan_in[20:17]),
    .scan_out(scan_out[20:17])
  );

  // the top's own chains are stitched after placement
  assign scan_out[4:0] = 5'd0;

endmodule
