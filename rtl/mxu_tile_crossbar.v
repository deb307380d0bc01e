module mxu_tile_crossbar #(
    parameter LANES = 12
) (
    input                   clk,
    input                   rst_n,

    input  [127:0]          current,
    input  [11:0]           current_sum,

    input  [LANES-1:0]      step_valid,
    input  [LANES-1:0]      step_fresh,
    input  [LANES-1:0]      step_first,
    input  [LANES-1:0]      step_inverted,
    input  [LANES*3-1:0]    step_plane,
    input  [LANES-1:0]      step_use_a,
    input  [LANES-1:0]      step_use_b,
    input  [LANES*4-1:0]    step_index_a,
    input  [LANES*4-1:0]    step_index_b,

    output [LANES-1:0]      select_valid,
    output [LANES-1:0]      select_fresh,
    output [LANES-1:0]      select_negate_pair,
    output [LANES-1:0]      select_use_sum,
    output [LANES-1:0]      select_negate_sum,
    output [LANES*3-1:0]    select_plane,
    output [LANES*9-1:0]    select_pair,
    output [25:0]           select_sum
);

    reg  [LANES-1:0]   valid_q;
    reg  [LANES-1:0]   fresh_q;
    reg  [LANES-1:0]   negate_pair_q;
    reg  [LANES-1:0]   use_sum_q;
    reg  [LANES-1:0]   negate_sum_q;
    reg  [LANES*3-1:0] plane_q;
    reg  [LANES*9-1:0] pair_q;
    reg  [25:0]        sum_q;

    // sixteen-way byte select, zero when the index is unused
    function [7:0] pick;
        input [127:0] group;
        input [3:0]   index;
        input         wanted;
        integer i;
        begin
            pick = 8'd0;
            for (i = 0; i < 16; i = i + 1) begin
                pick = pick | ({8{wanted && index == i[3:0]}} & group[8*i +: 8]);
            end
        end
    endfunction

    // two activations a lane (T4)
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire       top_plane;
            wire [7:0] a;
            wire [7:0] b;

            // a column of plane 7 is subtracted, and an inverted column subtracts
            // its listed activations and adds the group sum on its first step
            assign top_plane = (step_plane[3*l +: 3] == 3'd7);
            assign a = pick(current, step_index_a[4*l +: 4], step_use_a[l]);
            assign b = pick(current, step_index_b[4*l +: 4], step_use_b[l]);

            // the pre-add is done here, after the select
            always @(posedge clk) begin
                pair_q[9*l +: 9] <= {a[7], a} + {b[7], b};
                negate_pair_q[l] <= top_plane ^ step_inverted[l];
                use_sum_q[l] <= step_inverted[l] & step_first[l];
                negate_sum_q[l] <= top_plane;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= {LANES{1'b0}};
        end else begin
            valid_q <= step_valid;
        end
    end

    always @(posedge clk) begin
        fresh_q <= step_fresh;
        plane_q <= step_plane;
        sum_q <= {~current_sum[11], ~current_sum, current_sum[11], current_sum};
    end

    assign select_valid = valid_q;
    assign select_fresh = fresh_q;
    assign select_negate_pair = negate_pair_q;
    assign select_use_sum = use_sum_q;
    assign select_negate_sum = negate_sum_q;
    assign select_plane = plane_q;
    assign select_pair = pair_q;
    assign select_sum = sum_q;

endmodule
