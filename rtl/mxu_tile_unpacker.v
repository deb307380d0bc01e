module mxu_tile_unpacker #(
    parameter LANES = 12
) (
    input                     clk,
    input                     rst_n,
    input                     scan_en,

    input  [1:0]              job_tail,
    input  [19:0]             job_groups,
    input  [31:0]             job_words,
    output [1:0]              job_seq,

    input                     head_valid,
    input  [1:0]              head_id,
    input  [127:0]            head_data,
    output                    head_pop,

    input  [LANES-1:0]        lane_pop,
    output [LANES-1:0]        lane_write,
    output [LANES*37-1:0]     lane_data
);

    localparam LANE_BITS = 4;
    localparam [LANE_BITS:0] LANE_COUNT = LANES[LANE_BITS:0];
    localparam [12:0] GROUP_COLUMNS = {5'd0, LANE_COUNT, 3'd0};

    // column length decode: hit[9r+d] marks a column at nibble r with d indices.
    // counts above 8 are never written and are taken as 8.
    function [287:0] decode_lengths;
        input [127:0] word;
        integer r;
        integer d;
        reg [3:0] count;
        begin
            decode_lengths = 288'd0;
            for (r = 0; r < 32; r = r + 1) begin
                count = word[4*r +: 4];
                for (d = 0; d < 9; d = d + 1) begin
                    if (count[3]) begin
                        decode_lengths[9*r + d] = (d == 8);
                    end else begin
                        decode_lengths[9*r + d] = (count == d[3:0]);
                    end
                end
            end
        end
    endfunction

    // one column step on a one-hot start vector
    function [41:0] column_step;
        input [31:0] from;
        input [287:0] hit;
        integer r;
        integer d;
        begin
            column_step = 42'd0;
            for (r = 0; r < 32; r = r + 1) begin
                for (d = 0; d < 9; d = d + 1) begin
                    column_step[r + 2 + d] = column_step[r + 2 + d] | (from[r] & hit[9*r + d]);
                end
            end
        end
    endfunction

    // two columns at once: pair[17r+e] marks a second column ending 4+e nibbles
    // after r, with that second column starting inside the word
    function [543:0] pair_lengths;
        input [287:0] hit;
        integer r;
        integer d;
        integer e;
        begin
            pair_lengths = 544'd0;
            for (r = 0; r < 32; r = r + 1) begin
                for (d = 0; d < 9; d = d + 1) begin
                    if (r + 2 + d < 32) begin
                        for (e = 0; e < 9; e = e + 1) begin
                            pair_lengths[17*r + d + e] = pair_lengths[17*r + d + e] | (hit[9*r + d] & hit[9*(r + 2 + d) + e]);
                        end
                    end
                end
            end
        end
    endfunction

    function [41:0] pair_step;
        input [31:0] from;
        input [543:0] pair;
        integer r;
        integer e;
        begin
            pair_step = 42'd0;
            for (r = 0; r < 32; r = r + 1) begin
                for (e = 0; e < 17; e = e + 1) begin
                    if (r + 4 + e < 42) begin
                        pair_step[r + 4 + e] = pair_step[r + 4 + e] | (from[r] & pair[17*r + e]);
                    end
                end
            end
        end
    endfunction

    // rows whose next column, or next two columns, end in the following word
    function [31:0] crossing;
        input [543:0] rows;
        input integer width;
        input integer offset;
        integer r;
        integer e;
        begin
            crossing = 32'd0;
            for (r = 0; r < 32; r = r + 1) begin
                for (e = 0; e < width; e = e + 1) begin
                    if (r + offset + e >= 32) begin
                        crossing[r] = crossing[r] | rows[width*r + e];
                    end
                end
            end
        end
    endfunction

    function [4:0] encode;
        input [31:0] onehot;
        integer r;
        begin
            encode = 5'd0;
            for (r = 0; r < 32; r = r + 1) begin
                if (onehot[r]) begin
                    encode = encode | r[4:0];
                end
            end
        end
    endfunction

    reg  [1:0]             seq;
    reg                    active;
    reg                    word_valid;
    reg  [127:0]           word;
    reg  [287:0]           hit;
    reg  [31:0]            start;
    reg  [LANE_BITS-1:0]   lane;
    reg  [12:0]            columns_left;
    reg  [8:0]             words_left;
    reg                    past_end;
    reg  [3*LANES-1:0]     reserved;
    reg  [LANES-1:0]       lane_pop_q;

    reg  [3:0]             take_q;
    reg  [19:0]            start_q;
    reg  [LANE_BITS-1:0]   lane_q;
    reg  [163:0]           window_q;

    wire                   has_job;
    wire                   begin_job;
    wire [4:0]             groups;
    wire [8:0]             words;
    wire [12:0]            job_columns;
    wire                   head_current;
    wire                   head_stale;
    wire                   head_zero;
    wire                   head_ready;
    wire [127:0]           next_word;
    wire                   first_load;
    wire                   run;

    wire [3:0]             high;
    reg  [543:0]           pair;
    wire [31:0]            cross_one;
    wire [31:0]            cross_two;
    wire [287:0]           next_hit;
    wire [41:0]            next1;
    wire [41:0]            next2;
    wire [41:0]            next3;
    wire [41:0]            next4;
    wire [3:1]             in_word;
    wire [LANES-1:0]       space;
    wire [3:0]             room;
    wire [3:0]             budget;
    wire [3:0]             take;
    wire [4:0]             select;
    wire [41:0]            after;
    wire [31:0]            next_start;
    wire                   shift;
    wire                   finish;
    wire [12:0]            next_left;
    wire [LANE_BITS-1:0]   next_lane;

    // job start
    assign has_job = (seq != job_tail);
    assign begin_job = ~active & has_job;
    assign groups = job_groups[5*seq +: 5];
    assign words = {1'b0, job_words[8*seq +: 8]} + 9'd1;
    assign job_columns = GROUP_COLUMNS * ({8'd0, groups} + 13'd1);

    // word supply, with zero words past the block length
    assign head_current = head_valid & (head_id == seq);
    assign head_stale = head_valid & (head_id == seq - 2'd1);
    assign head_zero = past_end;
    assign head_ready = head_zero | head_current;
    assign next_word = (active & head_zero) ? 128'd0 : head_data;
    assign first_load = (begin_job | (active & ~word_valid)) & head_current;
    assign run = active & word_valid & head_ready;

    // column starts, four steps
    assign next_hit = decode_lengths(next_word);
    assign next1 = column_step(start, hit);
    assign next2 = pair_step(start, pair);
    assign next3 = column_step(next2[31:0], hit);
    assign next4 = pair_step(next2[31:0], pair);
    // a start past the word is found from the row before the step
    assign cross_one = crossing({256'd0, hit}, 9, 2);
    assign cross_two = crossing(pair, 17, 4);
    assign high[0] = |(start & cross_one);
    assign high[1] = |(start & cross_two);
    assign high[2] = |(next2[31:0] & cross_one);
    assign high[3] = |(next2[31:0] & cross_two);
    assign in_word[1] = ~high[0];
    assign in_word[2] = in_word[1] & ~high[1];
    assign in_word[3] = in_word[2] & ~high[2];

    // queue space and job budget
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_space
            assign space[l] = ~reserved[3*l + 2];
        end
    endgenerate

    assign budget[0] = (columns_left != 13'd0);
    assign budget[1] = (columns_left > 13'd1);
    assign budget[2] = (columns_left > 13'd2);
    assign budget[3] = (columns_left > 13'd3);

    assign take[0] = run & room[0] & budget[0];
    assign take[1] = take[0] & in_word[1] & room[1] & budget[1];
    assign take[2] = take[1] & in_word[2] & room[2] & budget[2];
    assign take[3] = take[2] & in_word[3] & room[3] & budget[3];

    // next start, one-hot; a start past bit 31 moves to the next word
    assign select[0] = ~take[0];
    assign select[1] = take[0] & ~take[1];
    assign select[2] = take[1] & ~take[2];
    assign select[3] = take[2] & ~take[3];
    assign select[4] = take[3];
    assign after = ({42{select[0]}} & {10'd0, start})
                 | ({42{select[1]}} & next1)
                 | ({42{select[2]}} & next2)
                 | ({42{select[3]}} & next3)
                 | ({42{select[4]}} & next4);
    assign shift = (select[1] & high[0]) | (select[2] & high[1]) | (select[3] & high[2]) | (select[4] & high[3]);
    assign next_start = after[31:0] | {22'd0, after[41:32]};

    assign finish = (select[1] & (columns_left == 13'd1))
                  | (select[2] & (columns_left == 13'd2))
                  | (select[3] & (columns_left == 13'd3))
                  | (select[4] & (columns_left == 13'd4));

    // counter updates are prepared for each column count and picked by the take
    wire [12:0]          left_after [0:4];
    wire [LANE_BITS-1:0] lane_after [0:4];

    genvar n;
    generate
        for (n = 0; n < 5; n = n + 1) begin : g_after
            wire [LANE_BITS:0] sum;

            assign left_after[n] = columns_left - n;
            assign sum = {1'b0, lane} + n;
            assign lane_after[n] = (sum >= LANE_COUNT) ? sum[LANE_BITS-1:0] - LANE_COUNT[LANE_BITS-1:0] : sum[LANE_BITS-1:0];
        end

        for (n = 0; n < 4; n = n + 1) begin : g_room
            assign room[n] = space[lane_after[n]];
        end
    endgenerate

    assign next_left = ({13{select[0]}} & left_after[0])
                     | ({13{select[1]}} & left_after[1])
                     | ({13{select[2]}} & left_after[2])
                     | ({13{select[3]}} & left_after[3])
                     | ({13{select[4]}} & left_after[4]);
    assign next_lane = ({LANE_BITS{select[0]}} & lane_after[0])
                     | ({LANE_BITS{select[1]}} & lane_after[1])
                     | ({LANE_BITS{select[2]}} & lane_after[2])
                     | ({LANE_BITS{select[3]}} & lane_after[3])
                     | ({LANE_BITS{select[4]}} & lane_after[4]);

    assign head_pop = head_stale | first_load | (run & shift & ~finish & ~head_zero);

    // split state
    always @(posedge clk) begin
        if (!rst_n) begin
            seq <= 2'd0;
            active <= 1'b0;
            word_valid <= 1'b0;
            start <= 32'd1;
            lane <= {LANE_BITS{1'b0}};
            columns_left <= 13'd0;
        end else if (begin_job) begin
            active <= 1'b1;
            word_valid <= head_current;
            start <= 32'd1;
            lane <= {LANE_BITS{1'b0}};
            columns_left <= job_columns;
        end else if (first_load) begin
            word_valid <= 1'b1;
        end else if (run) begin
            start <= next_start;
            lane <= next_lane;
            columns_left <= next_left;
            if (finish) begin
                seq <= seq + 2'd1;
                active <= 1'b0;
                word_valid <= 1'b0;
            end
        end
    end

    // words still to come from the buffer; the late shift only selects
    wire       count_word;
    wire [8:0] words_base;
    wire       past_base;

    assign count_word = first_load | (run & shift & ~finish & ~head_zero);
    assign words_base = begin_job ? words : words_left;
    assign past_base = begin_job ? 1'b0 : past_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            words_left <= 9'd0;
            past_end <= 1'b0;
        end else if (count_word) begin
            words_left <= words_base - 9'd1;
            past_end <= (words_base == 9'd1);
        end else begin
            words_left <= words_base;
            past_end <= past_base;
        end
    end

    // current word with its column lengths decoded, clocked only when it changes
    wire word_load;
    wire word_clk;

    assign word_load = first_load | (run & shift & ~finish);

    mxu_clock_gate u_word_gate (
        .clk    (clk),
        .enable (word_load),
        .scan_en(scan_en),
        .gclk   (word_clk)
    );

    always @(posedge word_clk) begin
        word <= next_word;
        hit <= next_hit;
        pair <= pair_lengths(next_hit);
    end

    // queue reservations, released a cycle after a lane finishes a column
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_pop_q <= {LANES{1'b0}};
        end else begin
            lane_pop_q <= lane_pop;
        end
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_reserve
            localparam [LANE_BITS:0] LANE = l;
            wire [LANE_BITS:0] offset;
            wire               claim;

            assign offset = (LANE >= {1'b0, lane}) ? LANE - {1'b0, lane} : LANE + LANE_COUNT - {1'b0, lane};
            assign claim = (offset < 4) & take[offset[1:0]];

            always @(posedge clk) begin
                if (!rst_n) begin
                    reserved[3*l +: 3] <= 3'd0;
                end else if (claim && !lane_pop_q[l]) begin
                    reserved[3*l +: 3] <= reserved[3*l +: 3] + 3'd1;
                end else if (!claim && lane_pop_q[l]) begin
                    reserved[3*l +: 3] <= reserved[3*l +: 3] - 3'd1;
                end
            end
        end
    endgenerate

    // handover to the column extraction
    wire window_clk;

    mxu_clock_gate u_window_gate (
        .clk    (clk),
        .enable (take[0]),
        .scan_en(scan_en),
        .gclk   (window_clk)
    );

    always @(posedge window_clk) begin
        window_q <= {next_word[35:0], word};
        start_q <= {encode(next3[31:0]), encode(next2[31:0]), encode(next1[31:0]), encode(start)};
        lane_q <= lane;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            take_q <= 4'd0;
        end else begin
            take_q <= take;
        end
    end

    // column extraction into the lane queues
    wire [39:0] column [0:3];
    wire [36:0] entry [0:3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_column
            assign column[k] = window_q[{1'b0, start_q[5*k +: 5], 2'b00} +: 40];
            assign entry[k] = {column[k][39:8], column[k][4], column[k][3:0]};
        end

        for (l = 0; l < LANES; l = l + 1) begin : g_write
            localparam [LANE_BITS:0] LANE = l;
            wire [LANE_BITS:0] offset;

            assign offset = (LANE >= {1'b0, lane_q}) ? LANE - {1'b0, lane_q} : LANE + LANE_COUNT - {1'b0, lane_q};
            assign lane_write[l] = (offset < 4) & take_q[offset[1:0]];
            assign lane_data[37*l +: 37] = ({37{offset == 0}} & entry[0])
                                         | ({37{offset == 1}} & entry[1])
                                         | ({37{offset == 2}} & entry[2])
                                         | ({37{offset == 3}} & entry[3]);
        end
    endgenerate

    assign job_seq = seq;

endmodule
