`timescale 1ns/1ps

module xcheck_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg noc_in_valid = 1'b0;
    reg noc_in_head = 1'b0;
    reg [255:0] noc_in_data = 256'd0;
    reg res_out_ready = 1'b1;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [7:0] reg_addr = 8'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg scan_en = 1'b0;
    reg [20:0] scan_in = 21'd0;

    wire noc_in_ready;
    wire res_out_valid;
    wire res_out_head;
    wire [127:0] res_out_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [20:0] scan_out;

    mxu_cluster dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .noc_in_valid (noc_in_valid),
        .noc_in_ready (noc_in_ready),
        .noc_in_head  (noc_in_head),
        .noc_in_data  (noc_in_data),
        .res_out_valid(res_out_valid),
        .res_out_ready(res_out_ready),
        .res_out_head (res_out_head),
        .res_out_data (res_out_data),
        .reg_req      (reg_req),
        .reg_ack      (reg_ack),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // clocks
    always #0.444 clk = ~clk;

    initial begin
        #1.3;
        forever #2.5 reg_clk = ~reg_clk;
    end

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // check every cycle from the point where both resets have been held long enough
    reg checking = 1'b0;
    integer checked = 0;
    integer unknown_cycles = 0;
    integer records = 0;
    integer flits_left = 0;
    reg job_result_seen = 1'b0;

    task report_unknown(input [8*16-1:0] name, input [127:0] value);
        begin
            if (unknown_cycles < 8)
                $display("unknown %0s = %0h at %0t ps, cycle %0d", name, value, $realtime, cycle);
        end
    endtask

    reg bad;

    always @(negedge clk) begin
        if (checking) begin
            bad = 1'b0;
            if (^noc_in_ready === 1'bx) begin
                report_unknown("noc_in_ready", noc_in_ready);
                bad = 1'b1;
            end
            if (^res_out_valid === 1'bx) begin
                report_unknown("res_out_valid", res_out_valid);
                bad = 1'b1;
            end
            if (^res_out_head === 1'bx) begin
                report_unknown("res_out_head", res_out_head);
                bad = 1'b1;
            end
            if (res_out_valid === 1'b1 && ^res_out_data === 1'bx) begin
                report_unknown("res_out_data", res_out_data);
                bad = 1'b1;
            end
            if (^reg_ack === 1'bx) begin
                report_unknown("reg_ack", reg_ack);
                bad = 1'b1;
            end
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
                report_unknown("reg_rdata", reg_rdata);
                bad = 1'b1;
            end
            if (^scan_out === 1'bx) begin
                report_unknown("scan_out", scan_out);
                bad = 1'b1;
            end
            checked = checked + 1;
            if (bad)
                unknown_cycles = unknown_cycles + 1;
        end
    end

    // records on the result port, ready held high
    always @(negedge clk) begin
        if (checking && res_out_valid === 1'b1) begin
            if (flits_left == 0) begin
                records = records + 1;
                $display("record %h at cycle %0d", res_out_data[15:0], cycle);
                if (res_out_data[1:0] == 2'd1) begin
                    flits_left = 3;
                    job_result_seen = 1'b1;
                end
            end else begin
                flits_left = flits_left - 1;
            end
        end
    end

    // noc flits, driven after a falling edge and taken at the next rising edge with ready
    task send_flit(input head, input [255:0] data);
        begin
            @(negedge clk);
            noc_in_valid = 1'b1;
            noc_in_head = head;
            noc_in_data = data;
            #0.1;
            while (noc_in_ready !== 1'b1) begin
                @(negedge clk);
                #0.1;
            end
            @(posedge clk);
        end
    endtask

    task end_packet;
        begin
            @(negedge clk);
            noc_in_valid = 1'b0;
            noc_in_head = 1'b0;
            noc_in_data = 256'd0;
        end
    endtask

    function [255:0] command(input [1:0] op, input [7:0] tag, input [9:0] address, input [7:0] count, input last);
        begin
            command = 256'd0;
            command[3:0] = 4'd3;
            command[7:6] = op;
            command[15:8] = tag;
            command[25:16] = address;
            command[39:32] = count;
            command[48] = last;
        end
    endfunction

    // four-phase register access
    reg [31:0] read_value;

    task register_access(input write, input [7:0] address, input [31:0] data);
        begin
            @(negedge reg_clk);
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            @(negedge reg_clk);
            while (reg_ack !== 1'b1)
                @(negedge reg_clk);
            read_value = reg_rdata;
            reg_req = 1'b0;
            @(negedge reg_clk);
            while (reg_ack !== 1'b0)
                @(negedge reg_clk);
            $display("register %h %0s %h at cycle %0d", address, write ? "write" : "read", write ? data : read_value, cycle);
        end
    endtask

    // resets held for 40 clk cycles (35.5 ns, seven reg_clk periods)
    reg register_done = 1'b0;
    reg [31:0] id_value;

    initial begin
        repeat (30) @(posedge clk);
        checking = 1'b1;
        repeat (10) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        fork
            begin
                // one-flit weight write: lane 0 plane 7 lists input 0
                send_flit(1'b1, 256'h1);
                send_flit(1'b0, {128'd0, 128'h001});
                // one-flit activation write, a_i = i + 1
                send_flit(1'b1, 256'h2);
                send_flit(1'b0, {128'd0, 128'h100f0e0d0c0b0a090807060504030201});
                send_flit(1'b1, command(2'd0, 8'h11, 10'd0, 8'd1, 1'b0));
                send_flit(1'b1, command(2'd1, 8'h12, 10'd0, 8'd0, 1'b0));
                send_flit(1'b1, command(2'd2, 8'h13, 10'd0, 8'd0, 1'b1));
                end_packet;
            end
            begin
                register_access(1'b0, 8'h00, 32'd0);
                id_value = read_value;
                register_access(1'b1, 8'h01, 32'h5a5aa5a5);
                register_access(1'b0, 8'h01, 32'd0);
                register_access(1'b0, 8'h03, 32'd0);
                register_access(1'b0, 8'h05, 32'd0);
                register_access(1'b0, 8'h10, 32'd0);
            end
        join

        while (records < 3 || flits_left != 0)
            @(negedge clk);
        register_access(1'b0, 8'h02, 32'd0);
        repeat (20) @(posedge clk);
        register_done = 1'b1;
    end

    // verdict
    initial begin
        wait (register_done);
        if (unknown_cycles != 0)
            $display("XCHECK FAIL: unknown control output in %0d of %0d cycles checked", unknown_cycles, checked);
        else if (id_value !== 32'h4d58040c)
            $display("XCHECK FAIL: ID read %h, expected 4d58040c", id_value);
        else if (!job_result_seen)
            $display("XCHECK FAIL: no job result on the result port");
        else
            $display("XCHECK PASS: %0d cycles checked, %0d records, no unknown control output", checked, records);
        $finish;
    end

    initial begin
        #2000;
        if (unknown_cycles != 0)
            $display("XCHECK FAIL: unknown control output in %0d of %0d cycles checked, time-out at cycle %0d", unknown_cycles, checked, cycle);
        else
            $display("XCHECK FAIL: time-out at cycle %0d with %0d records", cycle, records);
        $finish;
    end

endmodule
