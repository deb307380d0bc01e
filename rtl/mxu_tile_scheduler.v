module mxu_tile_scheduler #(
    parameter LANES = 12
) (
    input                   clk,
    input                   rst_n,
    input                   scan_en,

    input  [LANES-1:0]      queue_write,
    input  [LANES*37-1:0]   queue_data,
    output [LANES-1:0]      queue_pop,

    input  [19:0]           job_groups,
    input  [31:0]           job_tag,
    output                  job_retire,

    input                   next_valid,
    output                  copy,

    input                   result_free,
    output                  job_end,
    output [7:0]            job_end_tag,
    output                  capture,

    output [LANES-1:0]      step_valid,
    output [LANES-1:0]      step_fresh,
    output [LANES-1:0]      step_first,
    output [LANES-1:0]      step_inverted,
    output [LANES*3-1:0]    step_plane,
    output [LANES-1:0]      step_use_a,
    output [LANES-1:0]      step_use_b,
    output [LANES*4-1:0]    step_index_a,
    output [LANES*4-1:0]    step_index_b
);

    reg          active;
    reg  [1:0]   seq;
    reg  [4:0]   group;
    reg  [3:0]   end_delay;
    reg          last_group;

    wire [LANES-1:0] done;
    wire         all_done;
    wire [4:0]   groups;
    wire         group_end;
    wire         fresh;

    // group barrier
    assign all_done = &done;
    assign groups = job_groups[5*seq +: 5];
    assign group_end = active & all_done & (~last_group | result_free);
    assign copy = next_valid & (~active | group_end);
    assign fresh = copy & (active ? last_group : (group == 5'd0));

    // a group runs at least eight cycles, so the flag is settled before its barrier
    always @(posedge clk) begin
        if (!rst_n) begin
            last_group <= 1'b0;
        end else begin
            last_group <= (group == groups);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            seq <= 2'd0;
            group <= 5'd0;
        end else begin
            active <= copy | (active & ~group_end);
            if (group_end && last_group) begin
                seq <= seq + 2'd1;
                group <= 5'd0;
            end else if (group_end) begin
                group <= group + 5'd1;
            end
        end
    end

    // results are complete four edges after the barrier that ends the job
    always @(posedge clk) begin
        if (!rst_n) begin
            end_delay <= 4'd0;
        end else begin
            end_delay <= {end_delay[2:0], job_end};
        end
    end

    assign job_end = group_end & last_group;
    assign job_end_tag = job_tag[8*seq +: 8];
    assign job_retire = job_end;
    assign capture = end_delay[3];

    // lane queues and column steps
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            mxu_tile_column_queue u_queue (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .write        (queue_write[l]),
                .write_data   (queue_data[37*l +: 37]),
                .run          (active),
                .restart      (copy),
                .fresh        (fresh),
                .pop          (queue_pop[l]),
                .done         (done[l]),
                .step_valid   (step_valid[l]),
                .step_fresh   (step_fresh[l]),
                .step_first   (step_first[l]),
                .step_inverted(step_inverted[l]),
                .step_plane   (step_plane[3*l +: 3]),
                .step_use_a   (step_use_a[l]),
                .step_use_b   (step_use_b[l]),
                .step_index_a (step_index_a[4*l +: 4]),
                .step_index_b (step_index_b[4*l +: 4])
            );
        end
    endgenerate

endmodule
