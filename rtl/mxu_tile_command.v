module mxu_tile_command (
    input         clk,
    input         rst_n,

    input         job_valid,
    output        job_ready,
    input  [36:0] job_data,

    output        fill_start,
    output        fill_activation,
    output        fill_buffer,
    output [9:0]  fill_source,
    output [7:0]  fill_count,
    output [7:0]  fill_destination,
    output [7:0]  fill_tag,
    input         fill_busy,
    input         fill_done,

    output [1:0]  job_tail,
    output [31:0] job_tag,
    output [31:0] job_base,
    output [19:0] job_groups,
    output [3:0]  job_buffer,
    output [31:0] job_words,
    output [3:0]  job_last,
    input         job_retire,
    input  [1:0]  read_seq,

    input         release_valid,
    input         release_buffer,

    output        empty
);

    reg          valid_q;
    reg  [36:0]  data_q;
    reg          port_ready_q;
    reg          offered_q;

    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;

    reg  [1:0]   free;
    reg  [1:0]   full;
    reg  [15:0]  length;
    reg          fill_pointer;
    reg          job_pointer;
    reg          running_index;
    reg          running_buffer;
    reg  [7:0]   running_count;

    reg  [1:0]   tail;
    reg  [1:0]   head;
    reg  [31:0]  tags;
    reg  [31:0]  bases;
    reg  [19:0]  groups;
    reg  [3:0]   buffers;
    reg  [31:0]  words;
    reg  [3:0]   lasts;

    wire         accept;
    wire [2:0]   queued;
    wire [2:0]   queued_next;
    wire         queue_valid;
    wire [147:0] entries;
    wire [36:0]  command;
    wire [1:0]   op;
    wire [9:0]   address;
    wire [7:0]   count;
    wire [7:0]   destination;
    wire [1:0]   jobs;
    wire [1:0]   unread;
    wire [3:0]   holds;
    wire [3:0]   overlap;
    wire         fill_idle;
    wire         index_go;
    wire         activation_go;
    wire         job_go;
    wire         drop;
    wire         dispatch;

    // command port; ready promises room for the transfer in flight as well
    assign accept = valid_q & offered_q;
    assign queued = write_pointer - read_pointer;
    assign queued_next = queued + {2'd0, accept} - {2'd0, dispatch};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            port_ready_q <= 1'b0;
            offered_q <= 1'b0;
        end else begin
            valid_q <= job_valid;
            offered_q <= port_ready_q;
            port_ready_q <= (queued_next + {2'd0, port_ready_q}) < 3'd4;
        end
    end

    always @(posedge clk) begin
        data_q <= job_data;
    end

    // command queue
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            reg [36:0] slot;

            always @(posedge clk) begin
                if (accept && write_pointer[1:0] == e) begin
                    slot <= data_q;
                end
            end

            assign entries[37*e +: 37] = slot;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (dispatch) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    assign queue_valid = (queued != 3'd0);
    assign command = ({37{read_pointer[1:0] == 2'd0}} & entries[36:0])
                   | ({37{read_pointer[1:0] == 2'd1}} & entries[73:37])
                   | ({37{read_pointer[1:0] == 2'd2}} & entries[110:74])
                   | ({37{read_pointer[1:0] == 2'd3}} & entries[147:111]);
    assign op = command[1:0];
    assign address = command[19:10];
    assign count = command[27:20];
    assign destination = command[35:28];

    // a job runs while its index words are read and waits before that; after its
    // last read it only finishes in the lanes and no longer counts
    assign jobs = tail - head;
    assign unread = tail - read_seq;

    // activation rows held by any job in the table
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_overlap
            wire [1:0] place;
            wire [7:0] into_job;
            wire [7:0] into_fill;

            assign place = e - head;
            assign holds[e] = (place < jobs);
            assign into_job = bases[8*e +: 8] - destination;
            assign into_fill = destination - bases[8*e +: 8];
            assign overlap[e] = holds[e] & ((into_job <= count) | (into_fill <= {3'd0, groups[5*e +: 5]}));
        end
    endgenerate

    // dispatch in order, decided a cycle ahead; only a dispatch can make a
    // ready condition false again, so the cycle after one is skipped
    reg  [3:0]   ready_q;
    reg          dispatched_q;

    assign fill_idle = ~fill_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 4'd0;
            dispatched_q <= 1'b0;
        end else begin
            ready_q[0] <= queue_valid & (op == 2'd0) & fill_idle & free[fill_pointer];
            ready_q[1] <= queue_valid & (op == 2'd1) & fill_idle & ~(|overlap);
            ready_q[2] <= queue_valid & (op == 2'd2) & ~fill_busy & full[job_pointer] & (unread != 2'd2) & (jobs != 2'd3);
            ready_q[3] <= queue_valid & (op == 2'd3);
            dispatched_q <= dispatch;
        end
    end

    assign index_go = ready_q[0] & ~dispatched_q;
    assign activation_go = ready_q[1] & ~dispatched_q;
    assign job_go = ready_q[2] & ~dispatched_q;
    assign drop = ready_q[3] & ~dispatched_q;
    assign dispatch = index_go | activation_go | job_go | drop;

    assign fill_start = index_go | activation_go;
    assign fill_activation = op[0];
    assign fill_buffer = fill_pointer;
    assign fill_source = address;
    assign fill_count = count;
    assign fill_destination = destination;
    assign fill_tag = command[9:2];

    // index buffer states
    always @(posedge clk) begin
        if (!rst_n) begin
            free <= 2'b11;
            full <= 2'b00;
            fill_pointer <= 1'b0;
            job_pointer <= 1'b0;
            running_index <= 1'b0;
            running_buffer <= 1'b0;
            running_count <= 8'd0;
            length <= 16'd0;
        end else begin
            if (index_go && fill_pointer) begin
                free[1] <= 1'b0;
            end
            if (index_go && !fill_pointer) begin
                free[0] <= 1'b0;
            end
            if (index_go) begin
                fill_pointer <= ~fill_pointer;
            end
            if (fill_start) begin
                running_index <= index_go;
                running_buffer <= fill_pointer;
                running_count <= count;
            end
            if (fill_done && running_index && running_buffer) begin
                full[1] <= 1'b1;
                length[15:8] <= running_count;
            end
            if (fill_done && running_index && !running_buffer) begin
                full[0] <= 1'b1;
                length[7:0] <= running_count;
            end
            if (release_valid && release_buffer) begin
                free[1] <= 1'b1;
                full[1] <= 1'b0;
            end
            if (release_valid && !release_buffer) begin
                free[0] <= 1'b1;
                full[0] <= 1'b0;
            end
            if (job_go && command[36]) begin
                job_pointer <= ~job_pointer;
            end
        end
    end

    // job table, two entries
    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 2'd0;
            head <= 2'd0;
        end else begin
            if (job_go) begin
                tail <= tail + 2'd1;
            end
            if (job_retire) begin
                head <= head + 2'd1;
            end
        end
    end

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_job
            always @(posedge clk) begin
                if (job_go && tail == e) begin
                    tags[8*e +: 8] <= command[9:2];
                    bases[8*e +: 8] <= address[7:0];
                    groups[5*e +: 5] <= count[4:0];
                    buffers[e] <= job_pointer;
                    words[8*e +: 8] <= job_pointer ? length[15:8] : length[7:0];
                    lasts[e] <= command[36];
                end
            end
        end
    endgenerate

    assign job_tail = tail;
    assign job_tag = tags;
    assign job_base = bases;
    assign job_groups = groups;
    assign job_buffer = buffers;
    assign job_words = words;
    assign job_last = lasts;

    assign job_ready = port_ready_q;
    assign empty = ~valid_q & ~queue_valid & ~fill_busy & (jobs == 2'd0);

endmodule
