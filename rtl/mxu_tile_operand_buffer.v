module mxu_tile_operand_buffer (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [1:0]   job_tail,
    input  [15:0]  job_base,
    input  [9:0]   job_groups,

    input          fill_write,
    output         load_read,
    output [7:0]   load_row,
    input  [63:0]  read_data0,
    input  [63:0]  read_data1,

    input          copy,
    output         next_valid,
    output [127:0] current,
    output [11:0]  current_sum
);

    reg  [1:0]   seq;
    reg  [4:0]   group;
    reg          read_done;
    reg          summing;
    reg          next_full;

    reg  [127:0] next_group;
    reg  [11:0]  next_sum;
    reg  [127:0] current_group;
    reg  [11:0]  current_total;

    wire         has_job;
    wire [7:0]   base;
    wire [4:0]   groups;
    wire         load;
    wire [11:0]  total;

    // group loader; fill writes take the port first
    assign has_job = (seq != job_tail);
    assign base = seq[0] ? job_base[15:8] : job_base[7:0];
    assign groups = seq[0] ? job_groups[9:5] : job_groups[4:0];
    assign load = has_job & ~next_full & ~read_done & ~summing & ~fill_write;

    assign load_read = load;
    assign load_row = base + {3'd0, group};

    always @(posedge clk) begin
        if (!rst_n) begin
            seq <= 2'd0;
            group <= 5'd0;
        end else if (load && group == groups) begin
            seq <= seq + 2'd1;
            group <= 5'd0;
        end else if (load) begin
            group <= group + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            summing <= 1'b0;
            next_full <= 1'b0;
        end else begin
            read_done <= load;
            summing <= read_done;
            if (summing) begin
                next_full <= 1'b1;
            end else if (copy) begin
                next_full <= 1'b0;
            end
        end
    end

    // next group and its sum
    wire next_clk;
    wire sum_clk;

    mxu_clock_gate u_next_gate (
        .clk    (clk),
        .enable (read_done),
        .scan_en(scan_en),
        .gclk   (next_clk)
    );

    always @(posedge next_clk) begin
        next_group <= {read_data1, read_data0};
    end

    function [11:0] group_total;
        input [127:0] values;
        integer i;
        begin
            group_total = 12'd0;
            for (i = 0; i < 16; i = i + 1) begin
                group_total = group_total + {{4{values[8*i + 7]}}, values[8*i +: 8]};
            end
        end
    endfunction

    assign total = group_total(next_group);

    mxu_clock_gate u_sum_gate (
        .clk    (clk),
        .enable (summing),
        .scan_en(scan_en),
        .gclk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        next_sum <= total;
    end

    // current group, replaced at the barrier
    wire current_clk;

    mxu_clock_gate u_current_gate (
        .clk    (clk),
        .enable (copy),
        .scan_en(scan_en),
        .gclk   (current_clk)
    );

    always @(posedge current_clk) begin
        current_group <= next_group;
        current_total <= next_sum;
    end

    assign next_valid = next_full;
    assign current = current_group;
    assign current_sum = current_total;

endmodule
