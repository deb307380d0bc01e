module mxu_cluster_bist (
  input clk,
  input rst_n,
  input scan_en,
  input start_request,
  input drained,
  output running,
  output reg done,
  output reg failed,
  output reg tile_bist_start,
  input [3:0] tile_bist_done,
  input [15:0] tile_bist_fail,
  input [127:0] tile_bist_fail_addr,
  input [5:0] collar_fail,
  input [47:0] collar_fail_addr,
  output bist_active,
  output bist_ce,
  output bist_we,
  output [7:0] bist_addr,
  output bist_data,
  output bist_check,
  output bist_expect,
  output bist_clear,
  output [21:0] result_fail,
  output [175:0] result_fail_addr
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_DRAIN = 2'd1;
  localparam [1:0] STATE_RUN = 2'd2;

  reg [1:0] state;
  reg [2:0] count;
  wire engine_done;

  // the cluster must look quiet for four cycles, so that a command or
  // record still crossing a tile's port registers shows up as busy
  wire launch = (state == STATE_DRAIN) & drained & (count == 3'd3);

  // tile done flags still show the previous run for a few cycles after the start
  wire settled = (count == 3'd7);

  // the tiles' done flags are registered here, since they arrive late in the
  // cycle and feed the enable of the result register's clock gate
  reg [3:0] tile_done;

  always @(posedge clk)
    tile_done <= tile_bist_done;

  wire finish = (state == STATE_RUN) & settled & engine_done & (&tile_done);
  wire begin_run = (state == STATE_IDLE) & start_request;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      count <= 3'd0;
      done <= 1'b0;
      failed <= 1'b0;
      tile_bist_start <= 1'b0;
    end else begin
      tile_bist_start <= launch;
      case (state)
        STATE_IDLE: begin
          count <= 3'd0;
          if (start_request) begin
            state <= STATE_DRAIN;
            done <= 1'b0;
            failed <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (launch) begin
            state <= STATE_RUN;
            count <= 3'd0;
          end else if (drained)
            count <= count + 3'd1;
          else
            count <= 3'd0;
        end
        default: begin
          if (!settled)
            count <= count + 3'd1;
          if (finish) begin
            state <= STATE_IDLE;
            done <= 1'b1;
            failed <= |{tile_bist_fail, collar_fail};
          end
        end
      endcase
    end
  end

  assign running = (state != STATE_IDLE);

  // engine for the six staging macros
  mxu_bist_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(tile_bist_start),
    .busy(),
    .done(engine_done),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  // results, cleared at the start and taken when every macro is done
  mxu_cluster_gated_register #(.WIDTH(198)) u_result (
    .clk(clk),
    .scan_en(scan_en),
    .load(~rst_n | begin_run | finish),
    .d((rst_n & finish) ? {tile_bist_fail, collar_fail, tile_bist_fail_addr, collar_fail_addr} : 198'd0),
    .q({result_fail, result_fail_addr})
  );

endmodule
