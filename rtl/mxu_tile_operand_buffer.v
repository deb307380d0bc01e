module mxu_tile_operand_buffer (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [1:0]   job_tail,
    input  [31:0]  job_base,
    input  [19:0]  job_groups,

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
    reg          totalling;
    reg          next_full;
    reg  [39:0]  quarters;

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
    assign base = job_base[8*seq +: 8];
    assign groups = job_groups[5*seq +: 5];
    assign load = has_job & ~next_full & ~read_done & ~summing & ~totalling & ~fill_write;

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
            totalling <= 1'b0;
            next_full <= 1'b0;
        end else begin
            read_done <= load;
            summing <= read_done;
            totalling <= summing;
            if (totalling) begin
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

    // group sum over two cycles, four quarters first
    function [9:0] quarter_total;
        input [31:0] values;
        begin
            quarter_total = {{2{values[7]}}, values[7:0]}
                          + {{2{values[15]}}, values[15:8]}
                          + {{2{values[23]}}, values[23:16]}
                          + {{2{values[31]}}, values[31:24]};
        end
    endfunction

    assign total = {{2{quarters[9]}}, quarters[9:0]}
                 + {{2{quarters[19]}}, quarters[19:10]}
                 + {{2{quarters[29]}}, quarters[29:20]}
                 + {{2{quarters[39]}}, quarters[39:30]};

    mxu_clock_gate u_sum_gate (
        .clk    (clk),
        .enable (summing | totalling),
        .scan_en(scan_en),
        .gclk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        if (summing) begin
            quarters <= {quarter_total(next_group[127:96]), quarter_total(next_group[95:64]),
                         quarter_total(next_group[63:32]), quarter_total(next_group[31:0])};
        end else begin
            next_sum <= total;
        end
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
