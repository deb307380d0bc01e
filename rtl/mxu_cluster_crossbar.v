module mxu_cluster_crossbar (
  input clk,
  input rst_n,
  input scan_en,
  input [3:0] fill_req_valid,
  input [11:0] fill_req_target,
  input [31:0] fill_req_addr,
  input [7:0] fill_req_tag,
  input [4:0] write_valid,
  input [39:0] write_row,
  output [4:0] write_grant,
  output [4:0] sram_ce,
  output [4:0] sram_we,
  output [39:0] sram_addr,
  output reg [4:0] read_valid,
  output reg [19:0] read_tile,
  output reg [9:0] read_tag,
  output idle
);

  wire [19:0] head_request;
  wire [31:0] head_addr;
  wire [7:0] head_tag;
  wire [3:0] queue_grant;
  wire [3:0] queue_empty;
  wire [19:0] tile_grant;

  genvar i;
  genvar t;

  // request queues
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_queue
      mxu_cluster_fill_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .request_valid(fill_req_valid[i]),
        .request_target(fill_req_target[3*i+2:3*i]),
        .request_addr(fill_req_addr[8*i+7:8*i]),
        .request_tag(fill_req_tag[2*i+1:2*i]),
        .grant(queue_grant[i]),
        .head_request(head_request[5*i+4:5*i]),
        .head_addr(head_addr[8*i+7:8*i]),
        .head_tag(head_tag[2*i+1:2*i]),
        .empty(queue_empty[i])
      );
      assign queue_grant[i] = tile_grant[i] | tile_grant[4+i] | tile_grant[8+i] | tile_grant[12+i] | tile_grant[16+i];
    end
  endgenerate

  // one arbiter per target, requesters are tiles 0 to 3 and the ingress
  generate
    for (t = 0; t < 5; t = t + 1) begin : g_target
      wire [4:0] request;
      wire [4:0] target_grant;
      assign request[0] = head_request[t];
      assign request[1] = head_request[5+t];
      assign request[2] = head_request[10+t];
      assign request[3] = head_request[15+t];
      assign request[4] = write_valid[t];

      mxu_cluster_arbiter u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request(request),
        .grant(target_grant)
      );

      assign tile_grant[4*t+3:4*t] = target_grant[3:0];
      assign write_grant[t] = target_grant[4];
      // some requester always wins, so the enable need not wait for the arbiter
      assign sram_ce[t] = |request;
      assign sram_we[t] = target_grant[4];
      assign sram_addr[8*t+7:8*t] = ({8{target_grant[0]}} & head_addr[7:0])
                                  | ({8{target_grant[1]}} & head_addr[15:8])
                                  | ({8{target_grant[2]}} & head_addr[23:16])
                                  | ({8{target_grant[3]}} & head_addr[31:24])
                                  | ({8{target_grant[4]}} & write_row[8*t+7:8*t]);

      // read in flight, captured with the address
      always @(posedge clk) begin
        if (!rst_n)
          read_valid[t] <= 1'b0;
        else
          read_valid[t] <= |target_grant[3:0];
      end

      always @(posedge clk) begin
        read_tile[4*t+3:4*t] <= target_grant[3:0];
        read_tag[2*t+1:2*t] <= ({2{target_grant[0]}} & head_tag[1:0])
                             | ({2{target_grant[1]}} & head_tag[3:2])
                             | ({2{target_grant[2]}} & head_tag[5:4])
                             | ({2{target_grant[3]}} & head_tag[7:6]);
      end
    end
  endgenerate

  assign idle = &queue_empty;

endmodule
