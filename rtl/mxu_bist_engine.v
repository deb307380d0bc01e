module mxu_bist_engine (
    input        clk,
    input        rst_n,
    input        start,
    output       busy,
    output       done,
    output       bist_active,
    output       bist_ce,
    output       bist_we,
    output [7:0] bist_addr,
    output       bist_data,
    output       bist_check,
    output       bist_expect,
    output       bist_clear
);

    reg       running;
    reg [2:0] element;
    reg       second;
    reg [7:0] row;
    reg [1:0] drain;
    reg       busy_reg;
    reg       done_reg;

    reg       ce_reg;
    reg       we_reg;
    reg [7:0] addr_reg;
    reg       data_reg;
    reg       check_reg;
    reg       expect_reg;
    reg       clear_reg;

    wire      accept;
    wire      descending;
    wire      two_ops;
    wire      read_op;
    wire      read_expect;
    wire      write_data;
    wire      last_row;
    wire      last_op;

    // march c- element decode
    // 0: w0 up, 1: r0 w1 up, 2: r1 w0 up, 3: r0 w1 down, 4: r1 w0 down, 5: r0 down
    assign accept = start & ~busy_reg;
    assign descending = (element >= 3'd3);
    assign two_ops = (element != 3'd0) & (element != 3'd5);
    assign read_op = (element != 3'd0) & ~second;
    assign read_expect = (element == 3'd2) | (element == 3'd4);
    assign write_data = (element == 3'd1) | (element == 3'd3);
    assign last_row = descending ? (row == 8'd0) : (row == 8'd255);
    assign last_op = ~two_ops | second;

    // sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            row <= 8'd0;
            drain <= 2'd0;
            busy_reg <= 1'b0;
            done_reg <= 1'b0;
        end else if (accept) begin
            running <= 1'b1;
            element <= 3'd0;
            second <= 1'b0;
            row <= 8'd0;
            drain <= 2'd0;
            busy_reg <= 1'b1;
            done_reg <= 1'b0;
        end else if (running) begin
            if (!last_op) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                if (last_row && element == 3'd5) begin
                    running <= 1'b0;
                    drain <= 2'd2;
                end else begin
                    if (last_row) begin
                        element <= element + 3'd1;
                    end

                    // the turn from element 2 to 3 starts the descent on the same row
                    if (!(last_row && element == 3'd2)) begin
                        row <= descending ? row - 8'd1 : row + 8'd1;
                    end
                end
            end
        end else if (busy_reg) begin
            // hold busy until the last read has been compared in the collars
            if (drain != 2'd0) begin
                drain <= drain - 2'd1;
            end else begin
                busy_reg <= 1'b0;
                done_reg <= 1'b1;
            end
        end
    end

    // registered broadcast
    always @(posedge clk) begin
        if (!rst_n) begin
            ce_reg <= 1'b0;
            we_reg <= 1'b0;
            addr_reg <= 8'd0;
            data_reg <= 1'b0;
            check_reg <= 1'b0;
            expect_reg <= 1'b0;
            clear_reg <= 1'b0;
        end else begin
            ce_reg <= running;
            we_reg <= running & ~read_op;
            addr_reg <= row;
            data_reg <= write_data;
            check_reg <= running & read_op;
            expect_reg <= read_expect;
            clear_reg <= accept;
        end
    end

    assign busy = busy_reg;
    assign done = done_reg;
    assign bist_active = busy_reg;
    assign bist_ce = ce_reg;
    assign bist_we = we_reg;
    assign bist_addr = addr_reg;
    assign bist_data = data_reg;
    assign bist_check = check_reg;
    assign bist_expect = expect_reg;
    assign bist_clear = clear_reg;

endmodule
