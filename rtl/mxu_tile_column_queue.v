module mxu_tile_column_queue (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         write,
    input  [36:0] write_data,

    input         run,
    input         restart,
    input         fresh,
    output        pop,
    output        done,

    output        step_valid,
    output        step_fresh,
    output        step_first,
    output        step_inverted,
    output [2:0]  step_plane,
    output        step_use_a,
    output        step_use_b,
    output [3:0]  step_index_a,
    output [3:0]  step_index_b
);

    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   column;
    reg  [1:0]   step;
    reg          fresh_pending;

    reg          valid_q;
    reg          fresh_q;
    reg          first_q;
    reg          inverted_q;
    reg  [2:0]   plane_q;
    reg          use_a_q;
    reg          use_b_q;
    reg  [3:0]   index_a_q;
    reg  [3:0]   index_b_q;

    wire [147:0] entries;
    wire [36:0]  head;
    wire [3:0]   count;
    wire [31:0]  pairs;
    wire [7:0]   pair;
    wire [3:0]   used;
    wire         last_step;
    wire         filled;
    wire [3:0]   base_column;
    wire         issue;

    // column storage, one clock gate an entry
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire      entry_clk;
            reg [36:0] slot;

            mxu_clock_gate u_gate (
                .clk    (clk),
                .enable (write & (write_pointer[1:0] == e)),
                .scan_en(scan_en),
                .gclk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                slot <= write_data;
            end

            assign entries[37*e +: 37] = slot;
        end
    endgenerate

    assign head = ({37{read_pointer[1:0] == 2'd0}} & entries[36:0])
                | ({37{read_pointer[1:0] == 2'd1}} & entries[73:37])
                | ({37{read_pointer[1:0] == 2'd2}} & entries[110:74])
                | ({37{read_pointer[1:0] == 2'd3}} & entries[147:111]);

    // steps of the head column; counts above 8 are taken as 8
    assign count = head[3] ? 4'd8 : head[3:0];
    assign pairs = head[36:5];
    assign pair = ({8{step == 2'd0}} & pairs[7:0])
                | ({8{step == 2'd1}} & pairs[15:8])
                | ({8{step == 2'd2}} & pairs[23:16])
                | ({8{step == 2'd3}} & pairs[31:24]);
    assign used = {1'b0, step, 1'b0};
    assign last_step = ({1'b0, used} + 5'd2 >= {1'b0, count});

    assign filled = (write_pointer != read_pointer);
    assign base_column = restart ? 4'd0 : column;
    assign issue = filled & ((run & ~column[3]) | restart);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            column <= 4'd0;
            step <= 2'd0;
            fresh_pending <= 1'b0;
        end else begin
            fresh_pending <= (fresh | fresh_pending) & ~issue;
            if (write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (issue && last_step) begin
                read_pointer <= read_pointer + 3'd1;
                column <= base_column + 4'd1;
                step <= 2'd0;
            end else if (issue) begin
                column <= base_column;
                step <= step + 2'd1;
            end else if (restart) begin
                column <= 4'd0;
            end
        end
    end

    // column step register (T3)
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= issue;
        end
    end

    // the lane's first step of a job clears its accumulator
    always @(posedge clk) begin
        fresh_q <= fresh | fresh_pending;
        first_q <= (step == 2'd0);
        inverted_q <= head[4];
        plane_q <= 3'd7 - base_column[2:0];
        use_a_q <= (used < count);
        use_b_q <= ({used[3:1], 1'b1} < count);
        index_a_q <= pair[3:0];
        index_b_q <= pair[7:4];
    end

    assign pop = issue & last_step;
    assign done = column[3];

    assign step_valid = valid_q;
    assign step_fresh = fresh_q;
    assign step_first = first_q;
    assign step_inverted = inverted_q;
    assign step_plane = plane_q;
    assign step_use_a = use_a_q;
    assign step_use_b = use_b_q;
    assign step_index_a = index_a_q;
    assign step_index_b = index_b_q;

endmodule
