module mxu_tile_lane (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         valid,
    input         first,
    input         inverted,
    input  [2:0]  plane,
    input  [7:0]  a,
    input  [7:0]  b,
    input  [11:0] sum,

    input         clear,
    output [23:0] total
);

    reg          operand_valid;
    reg  [23:0]  operand;
    reg  [23:0]  accumulator;

    wire         top_plane;
    wire         negate_pair;
    wire         use_sum;
    wire         negate_sum;
    wire [12:0]  pair;
    wire [12:0]  pair_term;
    wire [12:0]  sum_term;
    wire [12:0]  value;
    wire [23:0]  widened;
    wire [23:0]  shifted;

    // pre-add, group sum for an inverted column, plane 7 negated (T5)
    assign top_plane = (plane == 3'd7);
    assign negate_pair = top_plane ^ inverted;
    assign use_sum = inverted & first;
    assign negate_sum = top_plane;

    assign pair = {{5{a[7]}}, a} + {{5{b[7]}}, b};
    assign pair_term = pair ^ {13{negate_pair}};
    assign sum_term = use_sum ? ({sum[11], sum} ^ {13{negate_sum}}) : 13'd0;
    assign value = pair_term + sum_term + {12'd0, negate_pair} + {12'd0, use_sum & negate_sum};
    assign widened = {{11{value[12]}}, value};
    assign shifted = widened << plane;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand <= 24'd0;
        end else begin
            operand_valid <= valid;
            operand <= valid ? shifted : 24'd0;
        end
    end

    // accumulate (T6); the loop is the adder and its clear
    wire accumulator_clk;

    mxu_clock_gate u_gate (
        .clk    (clk),
        .enable (operand_valid | clear | ~rst_n),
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
