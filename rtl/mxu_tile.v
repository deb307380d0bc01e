module mxu_tile #(
    parameter LANES = 12
) (
    input          clk,
    input          rst_n,

    input          job_valid,
    output         job_ready,
    input  [36:0]  job_data,

    output         fill_req_valid,
    output [2:0]   fill_req_target,
    output [7:0]   fill_req_addr,
    output [1:0]   fill_req_tag,
    input          fill_rsp_valid,
    input  [1:0]   fill_rsp_tag,
    input  [127:0] fill_rsp_data,

    output         res_valid,
    input          res_ready,
    output         res_head,
    output [127:0] res_data,

    output         idle,

    input          bist_start,
    output         bist_done,
    output [3:0]   bist_fail,
    output [31:0]  bist_fail_addr,

    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out
);

    // reset arrives synchronized from the top and is registered once more here
    reg tile_rst_n;

    always @(posedge clk) begin
        tile_rst_n <= rst_n;
    end

    // command intake
    wire        fill_start;
    wire        fill_activation;
    wire        fill_buffer;
    wire [9:0]  fill_source;
    wire [7:0]  fill_count;
    wire [7:0]  fill_destination;
    wire [7:0]  fill_tag;
    wire        fill_busy;
    wire        fill_done;
    wire        fill_done_activation;
    wire [7:0]  fill_done_tag;
    wire        fill_record_free;

    wire [1:0]  job_tail;
    wire [31:0] job_tag;
    wire [31:0] job_base;
    wire [19:0] job_groups;
    wire [3:0]  job_buffer;
    wire [31:0] job_words;
    wire [3:0]  job_last;
    wire [1:0]  read_seq;
    wire        job_retire;
    wire        release_valid;
    wire        release_buffer;
    wire        command_empty;

    mxu_tile_command u_command (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_data        (job_data),
        .fill_start      (fill_start),
        .fill_activation (fill_activation),
        .fill_buffer     (fill_buffer),
        .fill_source     (fill_source),
        .fill_count      (fill_count),
        .fill_destination(fill_destination),
        .fill_tag        (fill_tag),
        .fill_busy       (fill_busy),
        .fill_done       (fill_done),
        .job_tail        (job_tail),
        .job_tag         (job_tag),
        .job_base        (job_base),
        .job_groups      (job_groups),
        .job_buffer      (job_buffer),
        .job_words       (job_words),
        .job_last        (job_last),
        .job_retire      (job_retire),
        .read_seq        (read_seq),
        .release_valid   (release_valid),
        .release_buffer  (release_buffer),
        .empty           (command_empty)
    );

    // fill controller
    wire         write_index;
    wire         write_activation;
    wire         write_buffer;
    wire [7:0]   write_row;
    wire [127:0] write_data;

    mxu_tile_fill u_fill (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .start           (fill_start),
        .activation      (fill_activation),
        .buffer          (fill_buffer),
        .source          (fill_source),
        .count           (fill_count),
        .destination     (fill_destination),
        .tag             (fill_tag),
        .record_free     (fill_record_free),
        .busy            (fill_busy),
        .done            (fill_done),
        .done_activation (fill_done_activation),
        .done_tag        (fill_done_tag),
        .fill_req_valid  (fill_req_valid),
        .fill_req_target (fill_req_target),
        .fill_req_addr   (fill_req_addr),
        .fill_req_tag    (fill_req_tag),
        .fill_rsp_valid  (fill_rsp_valid),
        .fill_rsp_tag    (fill_rsp_tag),
        .fill_rsp_data   (fill_rsp_data),
        .write_index     (write_index),
        .write_activation(write_activation),
        .write_buffer    (write_buffer),
        .write_row       (write_row),
        .write_data      (write_data)
    );

    // index buffer reads
    wire         read_enable;
    wire         read_buffer;
    wire [7:0]   read_row;
    wire [127:0] index_data0;
    wire [127:0] index_data1;
    wire         head_valid;
    wire [1:0]   head_id;
    wire [127:0] head_data;
    wire         head_pop;
    wire [1:0]   unpack_seq;

    mxu_tile_index_reader u_reader (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .job_tail      (job_tail),
        .job_buffer    (job_buffer),
        .job_words     (job_words),
        .job_last      (job_last),
        .unpack_seq    (unpack_seq),
        .read_seq      (read_seq),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_row      (read_row),
        .read_data0    (index_data0),
        .read_data1    (index_data1),
        .release_valid (release_valid),
        .release_buffer(release_buffer),
        .head_valid    (head_valid),
        .head_id       (head_id),
        .head_data     (head_data),
        .head_pop      (head_pop)
    );

    // column split
    wire [LANES-1:0]    queue_write;
    wire [LANES*37-1:0] queue_data;
    wire [LANES-1:0]    queue_pop;

    mxu_tile_unpacker #(
        .LANES(LANES)
    ) u_unpacker (
        .clk       (clk),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .job_tail  (job_tail),
        .job_groups(job_groups),
        .job_words (job_words),
        .job_seq   (unpack_seq),
        .head_valid(head_valid),
        .head_id   (head_id),
        .head_data (head_data),
        .head_pop  (head_pop),
        .lane_pop  (queue_pop),
        .lane_write(queue_write),
        .lane_data (queue_data)
    );

    // column steps and group barrier
    wire                next_valid;
    wire                copy;
    wire                result_free;
    wire                job_end;
    wire [7:0]          job_end_tag;
    wire                capture;
    wire [LANES-1:0]    step_valid;
    wire [LANES-1:0]    step_fresh;
    wire [LANES-1:0]    step_first;
    wire [LANES-1:0]    step_inverted;
    wire [LANES*3-1:0]  step_plane;
    wire [LANES-1:0]    step_use_a;
    wire [LANES-1:0]    step_use_b;
    wire [LANES*4-1:0]  step_index_a;
    wire [LANES*4-1:0]  step_index_b;

    mxu_tile_scheduler #(
        .LANES(LANES)
    ) u_scheduler (
        .clk          (clk),
        .rst_n        (tile_rst_n),
        .scan_en      (scan_en),
        .queue_write  (queue_write),
        .queue_data   (queue_data),
        .queue_pop    (queue_pop),
        .job_groups   (job_groups),
        .job_tag      (job_tag),
        .job_retire   (job_retire),
        .next_valid   (next_valid),
        .copy         (copy),
        .result_free  (result_free),
        .job_end      (job_end),
        .job_end_tag  (job_end_tag),
        .capture      (capture),
        .step_valid   (step_valid),
        .step_fresh   (step_fresh),
        .step_first   (step_first),
        .step_inverted(step_inverted),
        .step_plane   (step_plane),
        .step_use_a   (step_use_a),
        .step_use_b   (step_use_b),
        .step_index_a (step_index_a),
        .step_index_b (step_index_b)
    );

    // activation groups
    wire         load_read;
    wire [7:0]   load_row;
    wire [63:0]  activation_data0;
    wire [63:0]  activation_data1;
    wire [127:0] current;
    wire [11:0]  current_sum;

    mxu_tile_operand_buffer u_operands (
        .clk        (clk),
        .rst_n      (tile_rst_n),
        .scan_en    (scan_en),
        .job_tail   (job_tail),
        .job_base   (job_base),
        .job_groups (job_groups),
        .fill_write (write_activation),
        .load_read  (load_read),
        .load_row   (load_row),
        .read_data0 (activation_data0),
        .read_data1 (activation_data1),
        .copy       (copy),
        .next_valid (next_valid),
        .current    (current),
        .current_sum(current_sum)
    );

    // operand selects
    wire [LANES-1:0]    select_valid;
    wire [LANES-1:0]    select_fresh;
    wire [LANES-1:0]    select_negate_pair;
    wire [LANES-1:0]    select_use_sum;
    wire [LANES-1:0]    select_negate_sum;
    wire [LANES*3-1:0]  select_plane;
    wire [LANES*9-1:0]  select_pair;
    wire [25:0]         select_sum;

    mxu_tile_crossbar #(
        .LANES(LANES)
    ) u_crossbar (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .current        (current),
        .current_sum    (current_sum),
        .step_valid     (step_valid),
        .step_fresh     (step_fresh),
        .step_first     (step_first),
        .step_inverted  (step_inverted),
        .step_plane     (step_plane),
        .step_use_a     (step_use_a),
        .step_use_b     (step_use_b),
        .step_index_a   (step_index_a),
        .step_index_b   (step_index_b),
        .select_valid      (select_valid),
        .select_fresh      (select_fresh),
        .select_negate_pair(select_negate_pair),
        .select_use_sum    (select_use_sum),
        .select_negate_sum (select_negate_sum),
        .select_plane   (select_plane),
        .select_pair       (select_pair),
        .select_sum     (select_sum)
    );

    // lanes
    wire [LANES*24-1:0] totals;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            mxu_tile_lane u_lane (
                .clk     (clk),
                .rst_n   (tile_rst_n),
                .scan_en (scan_en),
                .valid      (select_valid[l]),
                .fresh      (select_fresh[l]),
                .negate_pair(select_negate_pair[l]),
                .use_sum    (select_use_sum[l]),
                .negate_sum (select_negate_sum[l]),
                .plane   (select_plane[3*l +: 3]),
                .pair       (select_pair[9*l +: 9]),
                .sum     (select_sum),
                .total   (totals[24*l +: 24])
            );
        end
    endgenerate

    // result records
    wire result_empty;

    mxu_tile_result #(
        .LANES(LANES)
    ) u_result (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .scan_en         (scan_en),
        .job_end         (job_end),
        .job_tag         (job_end_tag),
        .capture         (capture),
        .totals          (totals),
        .fill_done       (fill_done),
        .fill_activation (fill_done_activation),
        .fill_tag        (fill_done_tag),
        .result_free     (result_free),
        .fill_record_free(fill_record_free),
        .empty           (result_empty),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_head        (res_head),
        .res_data        (res_data)
    );

    // memory BIST
    reg          bist_start_q;
    reg          bist_done_q;
    reg  [3:0]   bist_fail_q;
    reg  [31:0]  bist_fail_addr_q;
    reg          idle_q;

    wire         bist_done_engine;
    wire         bist_active;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire         bist_check;
    wire         bist_expect;
    wire         bist_clear;
    wire [3:0]   macro_fail;
    wire [31:0]  macro_fail_addr;

    mxu_bist_engine u_bist (
        .clk        (clk),
        .rst_n      (tile_rst_n),
        .start      (bist_start_q),
        .busy       (),
        .done       (bist_done_engine),
        .bist_active(bist_active),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_expect(bist_expect),
        .bist_clear (bist_clear)
    );

    // index buffers; the fill writes the free buffer while the reader reads the full one
    wire [1:0] index_write;
    wire [1:0] index_read;

    assign index_write[0] = write_index & ~write_buffer;
    assign index_write[1] = write_index & write_buffer;
    assign index_read[0] = read_enable & ~read_buffer;
    assign index_read[1] = read_enable & read_buffer;

    mxu_sram_256x128 u_index0 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .ce            (index_write[0] | index_read[0]),
        .we            (index_write[0]),
        .addr          (index_write[0] ? write_row : read_row),
        .wdata         (write_data),
        .rdata         (index_data0),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (macro_fail[0]),
        .bist_fail_addr(macro_fail_addr[7:0]),
        .scan_en       (scan_en)
    );

    mxu_sram_256x128 u_index1 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .ce            (index_write[1] | index_read[1]),
        .we            (index_write[1]),
        .addr          (index_write[1] ? write_row : read_row),
        .wdata         (write_data),
        .rdata         (index_data1),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (macro_fail[1]),
        .bist_fail_addr(macro_fail_addr[15:8]),
        .scan_en       (scan_en)
    );

    // activation SRAMs; a fill write takes the port ahead of the group load
    wire       activation_ce;
    wire [7:0] activation_row;

    assign activation_ce = write_activation | load_read;
    assign activation_row = write_activation ? write_row : load_row;

    mxu_sram_256x64 u_activation0 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .ce            (activation_ce),
        .we            (write_activation),
        .addr          (activation_row),
        .wdata         (write_data[63:0]),
        .rdata         (activation_data0),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (macro_fail[2]),
        .bist_fail_addr(macro_fail_addr[23:16]),
        .scan_en       (scan_en)
    );

    mxu_sram_256x64 u_activation1 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .ce            (activation_ce),
        .we            (write_activation),
        .addr          (activation_row),
        .wdata         (write_data[127:64]),
        .rdata         (activation_data1),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (macro_fail[3]),
        .bist_fail_addr(macro_fail_addr[31:24]),
        .scan_en       (scan_en)
    );

    // status port registers
    always @(posedge clk) begin
        if (!tile_rst_n) begin
            bist_start_q <= 1'b0;
            bist_done_q <= 1'b0;
            bist_fail_q <= 4'd0;
            bist_fail_addr_q <= 32'd0;
            idle_q <= 1'b0;
        end else begin
            bist_start_q <= bist_start;
            bist_done_q <= bist_done_engine;
            bist_fail_q <= macro_fail;
            bist_fail_addr_q <= macro_fail_addr;
            idle_q <= command_empty & result_empty;
        end
    end

    assign idle = idle_q;
    assign bist_done = bist_done_q;
    assign bist_fail = bist_fail_q;
    assign bist_fail_addr = bist_fail_addr_q;

    // chains are stitched into the netlist after placement
    assign scan_out = 4'd0;

endmodule
