module mxu_tile_lane (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         valid,
    input         fresh,
    input         negate_pair,
    input         use_sum,
    input         negate_sum,
    input  [2:0]  plane,
    input  [8:0]  pair,
    input  [25:0] sum,

    output [23:0] total
);

    reg          value_valid;
    reg          value_fresh;
    reg  [12:0]  value_q;
    reg  [2:0]   plane_q;
    reg          operand_valid;
    reg  [23:0]  operand;
    reg          clear;
    reg  [23:0]  accumulator;

    wire [12:0]  pair_term;
    wire [12:0]  sum_term;
    wire [12:0]  correction;
    wire [12:0]  value;
    wire [23:0]  widened;
    wire [23:0]  shifted;

    // pre-add, group sum for an inverted column, plane 7 negated (T5)
    // negations are ones' complements here, with their ones gathered in one
    // correction term, so that the whole sum maps to one carry-save tree
    assign pair_term = {{4{pair[8]}}, pair} ^ {13{negate_pair}};
    assign sum_term = ({13{use_sum & ~negate_sum}} & sum[12:0]) | ({13{use_sum & negate_sum}} & sum[25:13]);
    assign correction = {11'd0, negate_pair & use_sum & negate_sum, negate_pair ^ (use_sum & negate_sum)};
    assign value = pair_term + sum_term + correction;

    always @(posedge clk) begin
        if (!rst_n) begin
            value_valid <= 1'b0;
        end else begin
            value_valid <= valid;
        end
    end

    always @(posedge clk) begin
        value_q <= value;
        value_fresh <= fresh;
        plane_q <= plane;
    end

    // shift by the plane into the 24-bit operand, zero when no step
    assign widened = {{11{value_q[12]}}, value_q};
    assign shifted = widened << plane_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand <= 24'd0;
            clear <= 1'b0;
        end else begin
            operand_valid <= value_valid;
            operand <= value_valid ? shifted : 24'd0;
            clear <= value_valid & value_fresh;
        end
    end

    // accumulate (T6); the loop is the adder and its clear
    wire accumulator_clk;

    mxu_clock_gate u_gate (
        .clk    (clk),
        .enable (operand_valid | ~rst_n),
        .scan_en(scan_en),
        .gclk   (accumulator_clk)
    );

    always @(posedge accumulator_clk) begin
        if (!rst_n) begin
            accumulator <= 24'd0;
        end else begin
            accumulator <= (clear ? 24'd0 : accumulator) + operand;
        end
    end

    assign total = accumulator;

endmodule
