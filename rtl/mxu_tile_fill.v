module mxu_tile_fill (
    input          clk,
    input          rst_n,

    input          start,
    input          activation,
    input          buffer,
    input  [9:0]   source,
    input  [7:0]   count,
    input  [7:0]   destination,
    input  [7:0]   tag,
    input          record_free,
    output         busy,
    output         done,
    output         done_activation,
    output [7:0]   done_tag,

    output         fill_req_valid,
    output [2:0]   fill_req_target,
    output [7:0]   fill_req_addr,
    output [1:0]   fill_req_tag,
    input          fill_rsp_valid,
    input  [1:0]   fill_rsp_tag,
    input  [127:0] fill_rsp_data,

    output         write_index,
    output         write_activation,
    output         write_buffer,
    output [7:0]   write_row,
    output [127:0] write_data
);

    reg          running;
    reg          kind;
    reg          target_buffer;
    reg  [7:0]   record_tag;
    reg  [9:0]   address;
    reg  [7:0]   row;
    reg  [8:0]   requests_left;
    reg  [8:0]   responses_left;
    reg  [3:0]   credits;
    reg  [31:0]  rows;

    reg          request_valid_q;
    reg  [2:0]   request_target_q;
    reg  [7:0]   request_addr_q;
    reg  [1:0]   request_tag_q;

    reg          response_valid_q;
    reg  [1:0]   response_tag_q;
    reg  [127:0] response_data_q;

    wire         issue;
    wire [3:0]   returned;
    wire [3:0]   available;
    wire [1:0]   credit;
    wire         response;
    wire         last_response;

    // requests, lowest free credit first; a returning credit is reused at once
    assign returned = {4{response_valid_q}} & (4'd1 << response_tag_q);
    assign available = credits | returned;
    assign credit = available[0] ? 2'd0 : available[1] ? 2'd1 : available[2] ? 2'd2 : 2'd3;
    assign issue = running & (requests_left != 9'd0) & (|available);
    assign response = running & response_valid_q;
    // the fill completes once every word is written and its record can be queued
    assign last_response = running & record_free & (((responses_left == 9'd1) & response_valid_q) | (responses_left == 9'd0));

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            kind <= 1'b0;
            target_buffer <= 1'b0;
            record_tag <= 8'd0;
            address <= 10'd0;
            row <= 8'd0;
            requests_left <= 9'd0;
            responses_left <= 9'd0;
        end else if (start) begin
            running <= 1'b1;
            kind <= activation;
            target_buffer <= buffer;
            record_tag <= tag;
            address <= activation ? {2'd0, source[7:0]} : source;
            row <= activation ? destination : 8'd0;
            requests_left <= {1'b0, count} + 9'd1;
            responses_left <= {1'b0, count} + 9'd1;
        end else begin
            if (issue) begin
                address <= kind ? {2'd0, address[7:0] + 8'd1} : address + 10'd1;
                row <= row + 8'd1;
                requests_left <= requests_left - 9'd1;
            end
            if (response) begin
                responses_left <= responses_left - 9'd1;
            end
            if (last_response) begin
                running <= 1'b0;
            end
        end
    end

    // credits and the row of each outstanding request
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_credit
            always @(posedge clk) begin
                if (!rst_n) begin
                    credits[c] <= 1'b1;
                end else if (issue && credit == c) begin
                    credits[c] <= 1'b0;
                end else if (returned[c]) begin
                    credits[c] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (issue && credit == c) begin
                    rows[8*c +: 8] <= row;
                end
            end
        end
    endgenerate

    // port registers
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid_q <= 1'b0;
            request_target_q <= 3'd0;
            request_addr_q <= 8'd0;
            request_tag_q <= 2'd0;
            response_valid_q <= 1'b0;
            response_tag_q <= 2'd0;
        end else begin
            request_valid_q <= issue;
            request_target_q <= kind ? 3'd4 : {1'b0, address[1:0]};
            request_addr_q <= kind ? address[7:0] : address[9:2];
            request_tag_q <= credit;
            response_valid_q <= fill_rsp_valid;
            response_tag_q <= fill_rsp_tag;
        end
    end

    always @(posedge clk) begin
        response_data_q <= fill_rsp_data;
    end

    assign fill_req_valid = request_valid_q;
    assign fill_req_target = request_target_q;
    assign fill_req_addr = request_addr_q;
    assign fill_req_tag = request_tag_q;

    // buffer writes
    assign write_index = response & ~kind;
    assign write_activation = response & kind;
    assign write_buffer = target_buffer;
    assign write_row = ({8{response_tag_q == 2'd0}} & rows[7:0])
                     | ({8{response_tag_q == 2'd1}} & rows[15:8])
                     | ({8{response_tag_q == 2'd2}} & rows[23:16])
                     | ({8{response_tag_q == 2'd3}} & rows[31:24]);
    assign write_data = response_data_q;

    assign busy = running;
    assign done = last_response;
    assign done_activation = kind;
    assign done_tag = record_tag;

endmodule
