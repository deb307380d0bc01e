module mxu_tile_result #(
    parameter LANES = 12
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input                  job_end,
    input  [7:0]           job_tag,
    input                  capture,
    input  [LANES*24-1:0]  totals,

    input                  fill_done,
    input                  fill_activation,
    input  [7:0]           fill_tag,

    output                 result_free,
    output                 fill_record_free,
    output                 empty,

    output                 res_valid,
    input                  res_ready,
    output                 res_head,
    output [127:0]         res_data
);

    reg          job_pending;
    reg          job_waiting;
    reg  [7:0]   job_record_tag;
    reg  [383:0] vector;

    reg          fill_waiting;
    reg          fill_record_op;
    reg  [7:0]   fill_record_tag;
    reg          fill_first;

    reg          sending;
    reg          sending_job;
    reg  [1:0]   flit;
    reg          shown;

    reg          ready_q;
    reg          valid_q;
    reg          head_q;
    reg  [127:0] data_q;

    wire         taken;
    wire         choose_fill;
    wire         start;
    wire         last_flit;
    wire [15:0]  job_head;
    wire [15:0]  fill_head;
    wire [127:0] payload;

    // records in completion order
    always @(posedge clk) begin
        if (!rst_n) begin
            job_pending <= 1'b0;
            job_record_tag <= 8'd0;
        end else if (job_end) begin
            job_pending <= 1'b1;
            job_record_tag <= job_tag;
        end else if (capture) begin
            job_pending <= 1'b0;
        end
    end

    wire vector_clk;

    mxu_clock_gate u_vector_gate (
        .clk    (clk),
        .enable (capture),
        .scan_en(scan_en),
        .gclk   (vector_clk)
    );

    always @(posedge vector_clk) begin
        vector <= {{(384 - 24 * LANES){1'b0}}, totals};
    end

    // a flit is shown for one cycle and res_valid is low in the next, because
    // res_ready is seen only through its input register; the flit is shown
    // again when it was not taken
    assign taken = shown & ready_q;
    assign last_flit = ~sending_job | (flit == 2'd3);
    assign choose_fill = fill_waiting & (fill_first | ~job_waiting);
    assign start = ~sending & (job_waiting | fill_waiting);

    always @(posedge clk) begin
        if (!rst_n) begin
            job_waiting <= 1'b0;
            fill_waiting <= 1'b0;
            fill_record_op <= 1'b0;
            fill_record_tag <= 8'd0;
            fill_first <= 1'b0;
        end else begin
            if (capture) begin
                job_waiting <= 1'b1;
            end else if (taken && last_flit && sending_job) begin
                job_waiting <= 1'b0;
            end

            if (fill_done) begin
                fill_waiting <= 1'b1;
                fill_record_op <= fill_activation;
                fill_record_tag <= fill_tag;
            end else if (taken && !sending_job) begin
                fill_waiting <= 1'b0;
            end

            if (fill_done && capture) begin
                fill_first <= 1'b1;
            end else if (fill_done) begin
                fill_first <= ~job_waiting;
            end else if (capture) begin
                fill_first <= fill_waiting;
            end
        end
    end

    // output registers
    assign job_head = {job_record_tag, 2'd2, 4'd0, 2'd1};
    assign fill_head = {fill_record_tag, 1'b0, fill_record_op, 4'd0, 2'd2};
    assign payload = (flit == 2'd0) ? vector[127:0] : (flit == 2'd1) ? vector[255:128] : vector[383:256];

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            shown <= 1'b0;
        end else begin
            ready_q <= res_ready;
            shown <= valid_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sending <= 1'b0;
            sending_job <= 1'b0;
            flit <= 2'd0;
            valid_q <= 1'b0;
            head_q <= 1'b0;
            data_q <= 128'd0;
        end else if (start) begin
            sending <= 1'b1;
            sending_job <= ~choose_fill;
            flit <= 2'd0;
            valid_q <= 1'b1;
            head_q <= 1'b1;
            data_q <= {112'd0, choose_fill ? fill_head : job_head};
        end else if (valid_q) begin
            valid_q <= 1'b0;
        end else if (sending && taken && last_flit) begin
            sending <= 1'b0;
            head_q <= 1'b0;
        end else if (sending && taken) begin
            flit <= flit + 2'd1;
            valid_q <= 1'b1;
            head_q <= 1'b0;
            data_q <= payload;
        end else if (sending && shown) begin
            valid_q <= 1'b1;
        end
    end

    assign res_valid = valid_q;
    assign res_head = head_q;
    assign res_data = data_q;

    assign result_free = ~job_pending & ~job_waiting;
    assign fill_record_free = ~fill_waiting;
    assign empty = ~job_pending & ~job_waiting & ~fill_waiting & ~sending;

endmodule
