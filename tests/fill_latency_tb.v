`timescale 1ns/1ps

module fill_latency_tb;

    parameter LIMIT = 6;
    parameter WORDS = 16;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg noc_in_valid = 1'b0;
    reg noc_in_head = 1'b0;
    reg [255:0] noc_in_data = 256'd0;
    reg res_out_ready = 1'b1;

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
        .reg_req      (1'b0),
        .reg_ack      (reg_ack),
        .reg_write    (1'b0),
        .reg_addr     (8'd0),
        .reg_wdata    (32'd0),
        .reg_rdata    (reg_rdata),
        .scan_en      (1'b0),
        .scan_in      (21'd0),
        .scan_out     (scan_out)
    );

    always #0.444 clk = ~clk;

    initial begin
        #1.3;
        forever #2.5 reg_clk = ~reg_clk;
    end

    // rising edges are counted, and every probe is read after the falling edge
    integer edge_count = 0;
    always @(posedge clk) edge_count <= edge_count + 1;

    // staging contents, weight word A and activation group G
    function [127:0] weight_word(input [9:0] address);
        weight_word = {4{16'ha5c3, 6'd0, address}};
    endfunction

    function [127:0] activation_group(input [7:0] group);
        activation_group = {4{16'h5a3c, 8'd0, group}};
    endfunction

    // tile 0 request port and fill_rsp input register
    wire request_valid = dut.u_tile0.fill_req_valid;
    wire [2:0] request_target = dut.u_tile0.fill_req_target;
    wire [7:0] request_addr = dut.u_tile0.fill_req_addr;
    wire [1:0] request_tag = dut.u_tile0.fill_req_tag;
    wire response_valid = dut.u_tile0.u_fill.response_valid_q;
    wire [1:0] response_tag = dut.u_tile0.u_fill.response_tag_q;
    wire [127:0] response_data = dut.u_tile0.u_fill.response_data_q;

    integer phase = 0;
    integer launch_edge [0:3];
    reg [127:0] expected_data [0:3];
    reg outstanding [0:3];
    integer requests [1:2];
    integer responses [1:2];
    integer latency_min [1:2];
    integer latency_max [1:2];
    integer latency_sum [1:2];
    integer errors = 0;
    integer latency;
    integer i;

    initial begin
        for (i = 0; i < 4; i = i + 1)
            outstanding[i] = 1'b0;
        for (i = 1; i <= 2; i = i + 1) begin
            requests[i] = 0;
            responses[i] = 0;
            latency_min[i] = 1000;
            latency_max[i] = 0;
            latency_sum[i] = 0;
        end
    end

    always @(negedge clk) begin
        if (phase != 0 && response_valid === 1'b1) begin
            if (!outstanding[response_tag]) begin
                $display("error: response with tag %0d and no request at edge %0d", response_tag, edge_count);
                errors = errors + 1;
            end else begin
                latency = edge_count - launch_edge[response_tag];
                outstanding[response_tag] = 1'b0;
                if (response_data !== expected_data[response_tag]) begin
                    $display("error: tag %0d registered %h, expected %h", response_tag, response_data, expected_data[response_tag]);
                    errors = errors + 1;
                end
                responses[phase] = responses[phase] + 1;
                latency_sum[phase] = latency_sum[phase] + latency;
                if (latency < latency_min[phase])
                    latency_min[phase] = latency;
                if (latency > latency_max[phase])
                    latency_max[phase] = latency;
            end
        end
        if (phase != 0 && request_valid === 1'b1) begin
            launch_edge[request_tag] = edge_count;
            outstanding[request_tag] = 1'b1;
            requests[phase] = requests[phase] + 1;
            if (request_target[2])
                expected_data[request_tag] = activation_group(request_addr);
            else
                expected_data[request_tag] = weight_word({request_addr, request_target[1:0]});
        end
    end

    // fill-complete records on the result port
    integer records = 0;
    always @(negedge clk) begin
        if (res_out_valid === 1'b1 && res_out_head === 1'b1 && res_out_data[1:0] == 2'd2)
            records = records + 1;
    end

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
        end
    endtask

    function [255:0] staging_head(input [3:0] kind, input [7:0] count);
        begin
            staging_head = 256'd0;
            staging_head[3:0] = kind;
            staging_head[39:32] = count;
        end
    endfunction

    function [255:0] command(input [1:0] tile, input [1:0] op, input [7:0] tag, input [9:0] address, input [7:0] count);
        begin
            command = 256'd0;
            command[3:0] = 4'd3;
            command[5:4] = tile;
            command[7:6] = op;
            command[15:8] = tag;
            command[25:16] = address;
            command[39:32] = count;
        end
    endfunction

    integer k;
    integer tile;

    initial begin
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        // staging writes, WORDS weight words and WORDS activation groups
        send_flit(1'b1, staging_head(4'd1, WORDS / 2 - 1));
        for (k = 0; k < WORDS; k = k + 2)
            send_flit(1'b0, {weight_word(k + 1), weight_word(k)});
        send_flit(1'b1, staging_head(4'd2, WORDS / 2 - 1));
        for (k = 0; k < WORDS; k = k + 2)
            send_flit(1'b0, {activation_group(k + 1), activation_group(k)});

        // index fill of tile 0 alone
        phase = 1;
        send_flit(1'b1, command(2'd0, 2'd0, 8'h21, 10'd0, WORDS - 1));
        end_packet;
        wait (records == 1);
        repeat (10) @(posedge clk);

        // activation fills of all four tiles from the one activation staging target
        phase = 2;
        for (tile = 0; tile < 4; tile = tile + 1)
            send_flit(1'b1, command(tile, 2'd1, 8'h30 + tile, 10'd0, WORDS - 1));
        end_packet;
        wait (records == 5);
        repeat (10) @(posedge clk);

        $display("uncontended: %0d requests, %0d responses, latency %0d to %0d", requests[1], responses[1], latency_min[1], latency_max[1]);
        $display("contended: %0d requests, %0d responses, latency %0d to %0d, mean %0.2f (information)", requests[2], responses[2], latency_min[2], latency_max[2], latency_sum[2] * 1.0 / (responses[2] > 0 ? responses[2] : 1));
        if (requests[1] != WORDS || responses[1] != WORDS || requests[2] != WORDS || responses[2] != WORDS) begin
            $display("FILL_LATENCY FAIL: expected %0d requests and responses in each phase", WORDS);
        end else if (errors != 0) begin
            $display("FILL_LATENCY FAIL: %0d responses with wrong tag or data", errors);
        end else begin
            $display("FIGURE fill_latency_cycles %0d", latency_max[1]);
            if (latency_max[1] <= LIMIT)
                $display("FILL_LATENCY PASS: %0d cycles without contention, limit %0d", latency_max[1], LIMIT);
            else
                $display("FILL_LATENCY FAIL: %0d cycles without contention, limit %0d", latency_max[1], LIMIT);
        end
        $finish;
    end

    initial begin
        #2000;
        $display("FILL_LATENCY FAIL: time-out in phase %0d, %0d records, requests %0d and %0d", phase, records, requests[1], requests[2]);
        $finish;
    end

endmodule
