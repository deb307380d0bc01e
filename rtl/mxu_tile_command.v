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
    input         fill_record_free,

    output [1:0]  job_tail,
    output [15:0] job_tag,
    output [15:0] job_base,
    output [9:0]  job_groups,
    output [1:0]  job_buffer,
    output [15:0] job_words,
    output [1:0]  job_last,
    input         job_retire,

    input         release_valid,
    input         release_buffer,

    output        empty
);

    reg          valid_q;
    reg  [36:0]  data_q;
    reg          ready_q;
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
    reg  [15:0]  tags;
    reg  [15:0]  bases;
    reg  [9:0]   groups;
    reg  [1:0]   buffers;
    reg  [15:0]  words;
    reg  [1:0]   lasts;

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
    wire [1:0]   holds;
    wire [1:0]   overlap;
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
            ready_q <= 1'b0;
            offered_q <= 1'b0;
        end else begin
            valid_q <= job_valid;
            offered_q <= ready_q;
            ready_q <= (queued_next + {2'd0, ready_q}) < 3'd4;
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

    // activation rows held by a running or waiting job
    assign jobs = tail - head;
    assign holds[0] = (jobs == 2'd2) | ((jobs == 2'd1) & ~head[0]);
    assign holds[1] = (jobs == 2'd2) | ((jobs == 2'd1) & head[0]);

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_overlap
            wire [7:0] into_job;
            wire [7:0] into_fill;

            assign into_job = bases[8*e +: 8] - destination;
            assign into_fill = destination - bases[8*e +: 8];
            assign overlap[e] = holds[e] & ((into_job <= count) | (into_fill <= {3'd0, groups[5*e +: 5]}));
        end
    endgenerate

    // dispatch in order
    assign fill_idle = ~fill_busy & fill_record_free;
    assign index_go = queue_valid & (op == 2'd0) & fill_idle & free[fill_pointer];
    assign activation_go = queue_valid & (op == 2'd1) & fill_idle & ~(|overlap);
    assign job_go = queue_valid & (op == 2'd2) & ~fill_busy & full[job_pointer] & (jobs != 2'd2);
    assign drop = queue_valid & (op == 2'd3);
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
            if (index_go) begin
                free[fill_pointer] <= 1'b0;
                fill_pointer <= ~fill_pointer;
            end
            if (fill_start) begin
                running_index <= index_go;
                running_buffer <= fill_pointer;
                running_count <= count;
            end
            if (fill_done && running_index) begin
                full[running_buffer] <= 1'b1;
                length[8*running_buffer +: 8] <= running_count;
            end
            if (release_valid) begin
                free[release_buffer] <= 1'b1;
                full[release_buffer] <= 1'b0;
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

    always @(posedge clk) begin
        if (job_go) begin
            tags[8*tail[0] +: 8] <= command[9:2];
            bases[8*tail[0] +: 8] <= address[7:0];
            groups[5*tail[0] +: 5] <= count[4:0];
            buffers[tail[0]] <= job_pointer;
            words[8*tail[0] +: 8] <= length[8*job_pointer +: 8];
            lasts[tail[0]] <= command[36];
        end
    end

    assign job_tail = tail;
    assign job_tag = tags;
    assign job_base = bases;
    assign job_groups = groups;
    assign job_buffer = buffers;
    assign job_words = words;
    assign job_last = lasts;

    assign job_ready = ready_q;
    assign empty = ~valid_q & ~queue_valid & ~fill_busy & (jobs == 2'd0);

endmodule
