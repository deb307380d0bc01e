module mxu_tile_index_reader (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [1:0]   job_tail,
    input  [3:0]   job_buffer,
    input  [31:0]  job_words,
    input  [3:0]   job_last,
    input  [1:0]   unpack_seq,
    output [1:0]   read_seq,

    output         read_enable,
    output         read_buffer,
    output [7:0]   read_row,
    input  [127:0] read_data0,
    input  [127:0] read_data1,

    output         release_valid,
    output         release_buffer,

    output         head_valid,
    output [1:0]   head_id,
    output [127:0] head_data,
    input          head_pop
);

    reg  [1:0]   seq;
    reg          active;
    reg  [7:0]   row;
    reg  [7:0]   last_row;
    reg          buffer;
    reg          last;

    reg          read_q;
    reg          buffer_q;
    reg  [7:0]   row_q;
    reg  [1:0]   id_q;
    reg          data_valid;
    reg          data_buffer;
    reg  [1:0]   data_id;

    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    wire [519:0] entries;
    wire [127:0] head_entry;

    wire [1:0]   ahead;
    wire         begin_job;
    wire [2:0]   filled;
    wire [2:0]   owed;
    wire         issue;
    wire         final_read;

    // job order, at most one job ahead of the unpacker
    assign ahead = seq - unpack_seq;
    assign begin_job = ~active & (seq != job_tail) & (ahead < 2'd2);

    // four words of credit cover the read latency
    assign filled = write_pointer - read_pointer;
    assign owed = filled + {2'd0, read_q} + {2'd0, data_valid};
    assign issue = active & (owed < 3'd4);
    assign final_read = issue & (row == last_row);

    always @(posedge clk) begin
        if (!rst_n) begin
            seq <= 2'd0;
            active <= 1'b0;
            row <= 8'd0;
        end else if (begin_job) begin
            active <= 1'b1;
            row <= 8'd0;
        end else if (issue) begin
            row <= row + 8'd1;
            if (final_read) begin
                active <= 1'b0;
                seq <= seq + 2'd1;
            end
        end
    end

    // the job's entry may be reused before its last read, so keep its fields
    always @(posedge clk) begin
        if (begin_job) begin
            last_row <= job_words[8*seq +: 8];
            buffer <= job_buffer[seq];
            last <= job_last[seq];
        end
    end

    // read address (T0) and read register (T1)
    always @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_q <= issue;
            data_valid <= read_q;
        end
    end

    always @(posedge clk) begin
        buffer_q <= buffer;
        row_q <= row;
        id_q <= seq;
        data_buffer <= buffer_q;
        data_id <= id_q;
    end

    assign read_enable = read_q;
    assign read_buffer = buffer_q;
    assign read_row = row_q;

    assign read_seq = seq;
    assign release_valid = final_read & last;
    assign release_buffer = buffer;

    // word queue
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            if (data_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (head_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire entry_clk;

            mxu_clock_gate u_gate (
                .clk    (clk),
                .enable (data_valid & (write_pointer[1:0] == e)),
                .scan_en(scan_en),
                .gclk   (entry_clk)
            );

            reg [129:0] slot;

            always @(posedge entry_clk) begin
                slot <= {data_id, data_buffer ? read_data1 : read_data0};
            end

            assign entries[130*e +: 130] = slot;
        end
    endgenerate

    assign head_entry = ({128{read_pointer[1:0] == 2'd0}} & entries[127:0])
                      | ({128{read_pointer[1:0] == 2'd1}} & entries[257:130])
                      | ({128{read_pointer[1:0] == 2'd2}} & entries[387:260])
                      | ({128{read_pointer[1:0] == 2'd3}} & entries[517:390]);
    assign head_data = head_entry[127:0];

    // head flags are registered, so that the unpacker's pop only picks between
    // prepared values
    reg          head_valid_q;
    reg  [1:0]   head_id_q;

    wire [2:0]   write_next;
    wire [2:0]   read_after;
    wire [1:0]   id_after;
    wire [1:0]   id_stay;
    wire [1:0]   id_pop;

    assign write_next = write_pointer + {2'd0, data_valid};
    assign read_after = read_pointer + 3'd1;
    assign id_after = ({2{read_after[1:0] == 2'd0}} & entries[129:128])
                    | ({2{read_after[1:0] == 2'd1}} & entries[259:258])
                    | ({2{read_after[1:0] == 2'd2}} & entries[389:388])
                    | ({2{read_after[1:0] == 2'd3}} & entries[519:518]);
    assign id_stay = (read_pointer == write_pointer) ? data_id : head_id_q;
    assign id_pop = (read_after == write_pointer) ? data_id : id_after;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            head_id_q <= 2'd0;
        end else if (head_pop) begin
            head_valid_q <= (write_next != read_after);
            head_id_q <= id_pop;
        end else begin
            head_valid_q <= (write_next != read_pointer);
            head_id_q <= id_stay;
        end
    end

    assign head_valid = head_valid_q;
    assign head_id = head_id_q;

endmodule
