module mxu_tile_crossbar #(
    parameter LANES = 16
) (
    input                   clk,
    input                   rst_n,

    input  [127:0]          current,
    input  [11:0]           current_sum,

    input  [LANES-1:0]      step_valid,
    input  [LANES-1:0]      step_first,
    input  [LANES-1:0]      step_inverted,
    input  [LANES*3-1:0]    step_plane,
    input  [LANES-1:0]      step_use_a,
    input  [LANES-1:0]      step_use_b,
    input  [LANES*4-1:0]    step_index_a,
    input  [LANES*4-1:0]    step_index_b,

    output [LANES-1:0]      select_valid,
    output [LANES-1:0]      select_first,
    output [LANES-1:0]      select_inverted,
    output [LANES*3-1:0]    select_plane,
    output [LANES*8-1:0]    select_a,
    output [LANES*8-1:0]    select_b,
    output [11:0]           select_sum
);

    reg  [LANES-1:0]   valid_q;
    reg  [LANES-1:0]   first_q;
    reg  [LANES-1:0]   inverted_q;
    reg  [LANES*3-1:0] plane_q;
    reg  [LANES*8-1:0] a_q;
    reg  [LANES*8-1:0] b_q;
    reg  [11:0]        sum_q;

    // sixteen-way byte select, zero when the index is unused
    function [7:0] pick;
        input [127:0] group;
        input [3:0]   index;
        input         wanted;
        integer i;
        begin
            pick = 8'd0;
            for (i = 0; i < 16; i = i + 1) begin
                pick = pick | ({8{wanted && index == i}} & group[8*i +: 8]);
            end
        end
    endfunction

    // two activations a lane (T4)
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            always @(posedge clk) begin
                a_q[8*l +: 8] <= pick(current, step_index_a[4*l +: 4], step_use_a[l]);
                b_q[8*l +: 8] <= pick(current, step_index_b[4*l +: 4], step_use_b[l]);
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
        first_q <= step_first;
        inverted_q <= step_inverted;
        plane_q <= step_plane;
        sum_q <= current_sum;
    end

    assign select_valid = valid_q;
    assign select_first = first_q;
    assign select_inverted = inverted_q;
    assign select_plane = plane_q;
    assign select_a = a_q;
    assign select_b = b_q;
    assign select_sum = sum_q;

endmodule
