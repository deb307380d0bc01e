`timescale 1ns/1ps

module mxu_cluster_tb;

    localparam int LANES = 12;
    localparam int TILES = 4;
    localparam int STREAM_DEPTH = 16384;
    localparam int EXPECT_DEPTH = 8192;
    localparam int FIGURES = 5;
    localparam real REG_HALF = 2.5;
    localparam int BIST_MIN_CYCLES = 2560;
    localparam int BIST_MAX_CYCLES = 3000;

    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_SCRATCH = 8'h01;
    localparam logic [7:0] REG_STATUS = 8'h02;
    localparam logic [7:0] REG_ERROR = 8'h03;
    localparam logic [7:0] REG_BIST_CTRL = 8'h04;
    localparam logic [7:0] REG_DROPPED = 8'h05;
    localparam logic [7:0] REG_BIST_RESULT = 8'h10;
    localparam int MACROS = 22;

    // ports
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic noc_in_valid = 1'b0;
    logic noc_in_head = 1'b0;
    logic [255:0] noc_in_data = '0;
    wire noc_in_ready;
    wire res_out_valid;
    logic res_out_ready = 1'b0;
    wire res_out_head;
    wire [127:0] res_out_data;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    logic scan_en = 1'b0;
    logic [20:0] scan_in = '0;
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

    // run settings
    string test_name = "virus_workload";
    int seed = 1;
    real clk_half = 0.444;
    int gap_percent = 0;
    int ready_mode = 0;
    bit trace = 1'b0;

    // +sram_fault turns on the memory faults of the SRAM models (tb/models) in the macros of tiles 1 and 3
    // (macros 10 to 13 and 18 to 21); March C- then reads its first wrong value at row 0xF8, which their BIST
    // results must hold, while the other macros must pass
    bit sram_fault = 1'b0;
    localparam logic [7:0] FAULT_FIRST_ROW = 8'hF8;

    function automatic bit macro_faulty(input int m);
        return sram_fault && (m >= 6) && (((m - 6) / 4) % 2 == 1);
    endfunction
    logic [31:0] random_state = 32'h1234_5678;

    // stimulus and expected records
    logic [287:0] stream [STREAM_DEPTH];
    logic [191:0] expected [EXPECT_DEPTH];
    int record_of_command [STREAM_DEPTH];
    bit received [EXPECT_DEPTH];
    int queue_job [TILES][$];
    int queue_fill [TILES][$];
    int record_count = 0;

    // progress
    longint cycle = 0;
    longint last_progress = 0;
    int segment = 0;
    int fills_received [TILES];
    int flits_sent = 0;
    int records_seen = 0;
    bit finished = 1'b0;
    bit monitor_on = 1'b0;

    // reset bookkeeping
    bit core_reset_running = 1'b0;
    int clk_edges_low = 0;
    int clk_edges_high = 100;
    int reg_edges_core_low = 0;
    int reg_edges_reg_low = 0;
    longint reg_edge = 0;
    longint core_fall_reg_edge = -1;
    bit count_drops = 1'b0;
    int drops_after_reset = 0;
    longint frozen_until = -1;
    bit bist_done_expected = 1'b0;

    // monitor state
    bit in_record = 1'b0;
    int record_pointer = 0;
    int record_left = 0;
    int record_head_index = 0;
    bit payload_wrong = 1'b0;
    logic [127:0] seen_payload [3];
    longint figure_first [FIGURES][TILES];
    longint figure_last [FIGURES][TILES];
    int figure_groups [FIGURES][TILES];
    bit figure_seen [FIGURES][TILES];

    // register port state
    bit reg_busy = 1'b0;
    bit reg_access_write = 1'b0;
    logic [31:0] scratch_value = '0;
    int background = 0;
    int reg_accesses = 0;
    int reg_wait_most = 0;
    int reg_wait_least = 1000;

    task automatic fail(input string message);
        $display("BENCH FAIL %s: %s at %0t ps, cycle %0d", test_name, message, $time, cycle);
        $fatal(1, "BENCH FAIL");
    endtask

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(next_random() % limit);
    endfunction

    // clocks
    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period)) begin
            clk_half = period / 2.0;
        end
        forever begin
            #(clk_half) clk = ~clk;
        end
    end

    initial begin
        #1.3;
        forever begin
            #(REG_HALF) reg_clk = ~reg_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge reg_clk) begin
        reg_edge <= reg_edge + 1;
    end

    // case files
    task automatic load_case();
        string base;
        if (test_name == "sparse") begin
            base = $sformatf("tests/cases/sparse_%0d", seed);
        end else begin
            base = $sformatf("tests/cases/%s", test_name);
        end
        for (int i = 0; i < STREAM_DEPTH; i++) begin
            stream[i] = '0;
            record_of_command[i] = -1;
        end
        for (int i = 0; i < EXPECT_DEPTH; i++) begin
            expected[i] = '0;
            received[i] = 1'b0;
        end
        $readmemh({base, "_noc.hex"}, stream);
        $readmemh({base, "_expect.hex"}, expected);
        if (stream[0][287:256] == 32'd0) begin
            fail({"no stream in ", base, "_noc.hex"});
        end
        for (int i = 0; i < EXPECT_DEPTH; i++) begin
            logic [63:0] control;
            control = expected[i][191:128];
            if (control == 64'd0) begin
                break;
            end
            record_count = i + 1;
            if (control[0]) begin
                int tile;
                tile = int'(control[5:4]);
                record_of_command[int'(control[31:16])] = i;
                if (control[2:1] == 2'd1) begin
                    queue_job[tile].push_back(i);
                end else begin
                    queue_fill[tile].push_back(i);
                end
            end
        end
        if (record_count == 0) begin
            fail({"no records in ", base, "_expect.hex"});
        end
    endtask

    // reset windows
    always @(posedge clk) begin
        if (!rst_n) begin
            clk_edges_low <= clk_edges_low + 1;
            clk_edges_high <= 0;
        end else begin
            clk_edges_low <= 0;
            if (clk_edges_high < 100) begin
                clk_edges_high <= clk_edges_high + 1;
            end
        end
    end

    function automatic bit core_port_held();
        return (!rst_n && clk_edges_low >= 2) || (rst_n && clk_edges_high < 2);
    endfunction

    always @(posedge reg_clk) begin
        reg_edges_core_low <= rst_n ? 0 : reg_edges_core_low + 1;
        reg_edges_reg_low <= reg_rst_n ? 0 : reg_edges_reg_low + 1;
        if (!rst_n && reg_edges_core_low >= 2 && reg_ack) begin
            fail("reg_ack high while rst_n holds it low");
        end
        if (!reg_rst_n && reg_edges_reg_low >= 2) begin
            if (reg_ack) begin
                fail("reg_ack high during the register port reset");
            end

            // read data is a register that the synchronized reset clears at the third edge, one edge after ack
            if (reg_edges_reg_low >= 3 && reg_rdata !== 32'd0) begin
                fail($sformatf("reg_rdata %08x during the register port reset", reg_rdata));
            end
        end
    end

    // result monitor
    task automatic flush_segment();
        for (int tile = 0; tile < TILES; tile++) begin
            while (queue_job[tile].size() > 0 && int'(expected[queue_job[tile][0]][143:136]) == segment) begin
                void'(queue_job[tile].pop_front());
            end
            while (queue_fill[tile].size() > 0 && int'(expected[queue_fill[tile][0]][143:136]) == segment) begin
                void'(queue_fill[tile].pop_front());
            end
            fills_received[tile] = 0;
            for (int figure = 0; figure < FIGURES; figure++) begin
                figure_seen[figure][tile] = 1'b0;
            end
        end
        in_record = 1'b0;
        segment = segment + 1;
    endtask

    task automatic record_done(input int index);
        logic [63:0] control;
        int tile;
        control = expected[index][191:128];
        tile = int'(control[5:4]);
        received[index] = 1'b1;
        records_seen++;
        if (control[2:1] == 2'd2) begin
            fills_received[tile]++;
        end
    endtask

    task automatic take_figure(input int index);
        logic [63:0] control;
        int tile;
        int figure;
        control = expected[index][191:128];
        tile = int'(control[5:4]);
        figure = int'(control[55:48]);
        if (figure == 0 || figure >= FIGURES) begin
            return;
        end
        if (!figure_seen[figure][tile]) begin
            figure_seen[figure][tile] = 1'b1;
            figure_first[figure][tile] = cycle;
            figure_groups[figure][tile] = 0;
        end else begin
            figure_groups[figure][tile] += int'(control[63:56]);
        end
        figure_last[figure][tile] = cycle;
    endtask

    always @(posedge clk) begin
        if (core_reset_running && !rst_n && clk_edges_low == 2) begin
            flush_segment();
        end
        if (core_port_held()) begin
            if (noc_in_ready) begin
                fail("noc_in_ready high while rst_n holds the port");
            end
            if (res_out_valid) begin
                fail("res_out_valid high while rst_n holds the port");
            end
        end else if (monitor_on) begin
            if (in_record && !res_out_valid) begin
                fail("gap inside a record");
            end
            if (res_out_valid && res_out_ready) begin
                last_progress = cycle;
                if (in_record) begin
                    if (res_out_head) begin
                        fail("head flit inside a record");
                    end
                    seen_payload[3 - record_left] = res_out_data;
                    if (res_out_data !== expected[record_pointer][127:0]) begin
                        payload_wrong = 1'b1;
                    end
                    record_pointer++;
                    record_left--;
                    if (record_left == 0) begin
                        in_record = 1'b0;
                        if (payload_wrong) begin
                            fail($sformatf("tile %0d job tag %02x (stream entry %0d): result flits 2..0 expected %032x %032x %032x, seen %032x %032x %032x",
                                int'(expected[record_head_index][133:132]), expected[record_head_index][15:8],
                                int'(expected[record_head_index][159:144]),
                                expected[record_head_index + 3][127:0], expected[record_head_index + 2][127:0],
                                expected[record_head_index + 1][127:0], seen_payload[2], seen_payload[1], seen_payload[0]));
                        end
                        record_done(record_head_index);
                    end
                end else begin
                    int tile;
                    int index;
                    logic [63:0] control;
                    if (!res_out_head) begin
                        fail($sformatf("payload flit %032x outside a record", res_out_data));
                    end
                    tile = int'(res_out_data[5:4]);
                    if (res_out_data[1:0] == 2'd1) begin
                        if (queue_job[tile].size() == 0) begin
                            fail($sformatf("job record %032x not expected", res_out_data));
                        end
                        index = queue_job[tile].pop_front();
                    end else if (res_out_data[1:0] == 2'd2) begin
                        if (queue_fill[tile].size() == 0) begin
                            fail($sformatf("fill record %032x not expected", res_out_data));
                        end
                        index = queue_fill[tile].pop_front();
                    end else begin
                        fail($sformatf("record head %032x of unknown kind", res_out_data));
                    end
                    control = expected[index][191:128];
                    if (int'(control[15:8]) != segment) begin
                        fail($sformatf("record head %032x of an earlier segment", res_out_data));
                    end
                    if (res_out_data !== expected[index][127:0]) begin
                        fail($sformatf("record head: expected %032x, seen %032x", expected[index][127:0], res_out_data));
                    end
                    if (trace) begin
                        $display("bench: cycle %0d record %s tile %0d tag %02x (stream entry %0d)", cycle,
                            control[2:1] == 2'd1 ? "job " : "fill", tile, res_out_data[15:8], int'(control[31:16]));
                    end
                    if (control[2:1] == 2'd1) begin
                        if (fills_received[tile] < int'(control[47:32])) begin
                            fail($sformatf("tile %0d job tag %02x ended before the fills ahead of it (%0d of %0d)",
                                tile, res_out_data[15:8], fills_received[tile], int'(control[47:32])));
                        end
                        take_figure(index);
                        in_record = 1'b1;
                        payload_wrong = 1'b0;
                        record_left = 3;
                        record_pointer = index + 1;
                        record_head_index = index;
                    end else begin
                        record_done(index);
                    end
                end
            end
        end
    end

    // result ready
    initial begin
        int stretch;
        stretch = 0;
        forever begin
            @(posedge clk);
            #0.1;
            case (ready_mode)
                0: res_out_ready = 1'b1;
                1: res_out_ready = random_below(100) < 70;
                default: begin
                    if (stretch == 0) begin
                        res_out_ready = !res_out_ready;
                        stretch = res_out_ready ? 30 + random_below(300) : 200 + random_below(1500);
                    end
                    stretch--;
                end
            endcase
        end
    end

    // register port
    logic last_ack = 1'b0;
    logic last_req = 1'b0;
    logic [31:0] held_rdata = '0;

    always @(posedge reg_clk) begin
        if (reg_rst_n && rst_n && reg_edges_reg_low == 0 && reg_edges_core_low == 0 && monitor_on) begin
            if (reg_ack && !last_ack && !reg_req && !last_req) begin
                fail("reg_ack rises without reg_req");
            end
            if (reg_ack && reg_busy && reg_access_write && reg_rdata !== 32'd0) begin
                fail($sformatf("reg_rdata %08x after a write", reg_rdata));
            end
            if (reg_ack && last_ack && reg_busy && !reg_access_write && reg_rdata !== held_rdata) begin
                fail($sformatf("reg_rdata changes from %08x to %08x while reg_ack is high", held_rdata, reg_rdata));
            end
        end
        last_ack <= reg_ack;
        last_req <= reg_req;
        held_rdata <= reg_rdata;
    end

    task automatic reg_wait_lock();
        while (reg_busy) begin
            @(posedge reg_clk);
        end
        reg_busy = 1'b1;
    endtask

    task automatic reg_start(input bit write, input logic [7:0] address, input logic [31:0] data);
        @(posedge reg_clk);
        #0.1;
        reg_addr = address;
        reg_write = write;
        reg_wdata = data;
        reg_access_write = write;
        reg_req = 1'b1;
    endtask

    task automatic reg_finish(output logic [31:0] data, output longint ack_edge);
        int waited;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (waited > 400) begin
                fail($sformatf("no reg_ack for address %02x", reg_addr));
            end
        end while (!reg_ack);
        data = reg_rdata;
        ack_edge = reg_edge;
        if (rst_n && reg_rst_n && clk_edges_high >= 100) begin
            if (waited > 6) begin
                fail($sformatf("reg_ack for address %02x after %0d reg_clk edges, an access takes about six", reg_addr, waited));
            end
            reg_accesses++;
            reg_wait_most = waited > reg_wait_most ? waited : reg_wait_most;
            reg_wait_least = waited < reg_wait_least ? waited : reg_wait_least;
        end
        #0.1;
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (waited > 400) begin
                fail($sformatf("reg_ack stays high for address %02x", reg_addr));
            end
        end while (reg_ack);
    endtask

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out);
        longint ack_edge;
        reg_wait_lock();
        reg_start(write, address, data_in);
        reg_finish(data_out, ack_edge);
        reg_busy = 1'b0;
    endtask

    task automatic reg_read_check(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        reg_access(1'b0, address, 32'd0, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("register %02x reads %08x, expected %08x (mask %08x)", address, data, value, mask));
        end
    endtask

    task automatic reg_write_only(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] data;
        reg_access(1'b1, address, value, data);
    endtask

    // resets
    task automatic core_reset_pulse(input bit first_access);
        real hold;
        core_reset_running = 1'b1;
        core_fall_reg_edge = reg_edge;
        $display("bench: rst_n falls at cycle %0d", cycle);
        rst_n = 1'b0;
        hold = 20.0 + real'(random_below(10000)) / 1000.0;
        #(hold);
        rst_n = 1'b1;
        drops_after_reset = 0;
        count_drops = 1'b1;
        scratch_value = '0;
        bist_done_expected = 1'b0;
        if (first_access) begin
            reg_read_check(REG_SCRATCH, 32'd0);
        end
    endtask

    task automatic reg_reset_pulse(input int variant);
        real hold;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        longint ack_edge;
        reg_wait_lock();
        old_value = scratch_value;
        new_value = next_random();
        if (variant == 1) begin
            reg_start(1'b1, REG_SCRATCH, new_value);
            #(6.0 + real'(random_below(5000)) / 1000.0);
        end
        $display("bench: reg_rst_n falls at cycle %0d%s", cycle, variant == 1 ? " during a write" : "");
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        hold = 20.0 + real'(random_below(10000)) / 1000.0;
        #(hold);
        reg_rst_n = 1'b1;

        // first cycle after the reset
        reg_start(1'b0, REG_SCRATCH, 32'd0);
        reg_finish(data, ack_edge);
        if (data !== old_value && !(variant == 1 && data === new_value)) begin
            fail($sformatf("SCRATCH reads %08x after the register port reset, expected %08x%s", data, old_value,
                variant == 1 ? $sformatf(" or %08x", new_value) : ""));
        end
        reg_busy = 1'b0;
        new_value = next_random();
        reg_write_only(REG_SCRATCH, new_value);
        reg_read_check(REG_SCRATCH, new_value);
        scratch_value = new_value;
    endtask

    // a register access that a core reset meets
    task automatic reset_during_access(input bit write, input logic [31:0] value);
        logic [31:0] data;
        longint ack_edge;
        reg_write_only(REG_SCRATCH, write ? ~value : value);
        reg_read_check(REG_SCRATCH, write ? ~value : value);
        reg_wait_lock();
        reg_start(write, REG_SCRATCH, value);
        #(1.0 + real'(random_below(9000)) / 1000.0);
        @(posedge clk);
        #0.1;
        background++;
        fork
            core_reset_pulse(1'b0);
            begin
                reg_finish(data, ack_edge);
                reg_busy = 1'b0;
                if (!write) begin
                    if (ack_edge > core_fall_reg_edge + 1) begin
                        if (data !== 32'd0) begin
                            fail($sformatf("read across a core reset gives %08x, not the reset value", data));
                        end
                    end else if (data !== 32'd0 && data !== value) begin
                        fail($sformatf("read at a core reset gives %08x", data));
                    end
                end else begin
                    wait (rst_n);
                    reg_access(1'b0, REG_SCRATCH, 32'd0, data);
                    if (data !== value && !(ack_edge <= core_fall_reg_edge + 1 && data === 32'd0)) begin
                        fail($sformatf("write across a core reset leaves SCRATCH at %08x, expected %08x", data, value));
                    end
                    scratch_value = data;
                end
                background--;
            end
        join_none
    endtask

    // register checks
    task automatic check_register_map();
        logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
        reg_read_check(REG_ID, {16'h4D58, 8'd4, 8'(LANES)});
        reg_read_check(REG_SCRATCH, 32'd0);
        foreach (patterns[k]) begin
            reg_write_only(REG_SCRATCH, patterns[k]);
            reg_read_check(REG_SCRATCH, patterns[k]);
        end
        scratch_value = 32'h1234_5678;
        reg_read_check(REG_STATUS, 32'h0000_001F);
        reg_read_check(REG_ERROR, 32'd0);
        reg_read_check(REG_DROPPED, 32'd0);
        reg_read_check(REG_BIST_CTRL, 32'd0);
        for (int m = 0; m < MACROS; m++) begin
            reg_read_check(REG_BIST_RESULT + 8'(m), 32'd0);
        end
        foreach (patterns[k]) begin
            reg_write_only(8'h06 + 8'(k), 32'hFFFF_FFFF);
        end
        reg_write_only(8'h26, 32'hFFFF_FFFF);
        reg_write_only(8'hFF, 32'hFFFF_FFFF);
        reg_write_only(REG_ID, 32'hFFFF_FFFF);
        reg_write_only(REG_STATUS, 32'hFFFF_FFFF);
        reg_write_only(REG_DROPPED, 32'hFFFF_FFFF);
        reg_write_only(REG_ERROR, 32'hFFFF_FFFF);
        reg_write_only(REG_BIST_CTRL, 32'hFFFF_FFFE);
        foreach (patterns[k]) begin
            reg_read_check(8'h06 + 8'(k), 32'd0);
        end
        reg_read_check(8'h0F, 32'd0);
        reg_read_check(8'h26, 32'd0);
        reg_read_check(8'h80, 32'd0);
        reg_read_check(8'hFF, 32'd0);
        reg_read_check(REG_ID, {16'h4D58, 8'd4, 8'(LANES)});
        reg_read_check(REG_SCRATCH, 32'h1234_5678);
        reg_read_check(REG_STATUS, 32'h0000_001F);
        reg_read_check(REG_DROPPED, 32'd0);
        reg_read_check(REG_ERROR, 32'd0);
        reg_read_check(REG_BIST_CTRL, 32'd0);
    endtask

    task automatic check_errors(input logic [31:0] error, input logic [31:0] dropped);
        repeat (16) @(posedge clk);
        reg_read_check(REG_ERROR, error);
        reg_read_check(REG_DROPPED, dropped);
    endtask

    task automatic bist_results();
        for (int m = 0; m < MACROS; m++) begin
            reg_read_check(REG_BIST_RESULT + 8'(m), macro_faulty(m) ? {22'd0, 2'b11, FAULT_FIRST_ROW} : 32'h0000_0200);
        end
    endtask

    task automatic bist_wait(input longint started, input bit idle_start);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            reg_access(1'b0, REG_STATUS, 32'd0, status);
            polls++;
            if (polls == 1 && idle_start && status[9:8] !== 2'b01) begin
                fail($sformatf("STATUS %08x just after the BIST start", status));
            end
            if (polls > 1000) begin
                fail("BIST does not finish");
            end
        end while (!status[9]);
        if (cycle - started < BIST_MIN_CYCLES) begin
            fail($sformatf("BIST done after %0d cycles, March C- needs %0d", cycle - started, BIST_MIN_CYCLES));
        end

        // the bound holds from an idle start, and takes in the register accesses around it
        if (idle_start && cycle - started > BIST_MAX_CYCLES) begin
            fail($sformatf("BIST done after %0d cycles from an idle start", cycle - started));
        end
        if (idle_start ? status !== {21'd0, sram_fault, 10'h21F} : status[31:8] !== {21'd0, sram_fault, 2'b10}) begin
            fail($sformatf("STATUS %08x after BIST", status));
        end
        $display("bench: BIST done within %0d cycles", cycle - started);
        bist_done_expected = 1'b1;
        reg_read_check(REG_BIST_CTRL, 32'd0);
        bist_results();
    endtask

    task automatic bist_idle();
        longint started;
        started = cycle;
        reg_write_only(REG_BIST_CTRL, 32'd1);
        reg_read_check(REG_BIST_CTRL, 32'd1);

        // a second start in mid-run must not restart the march
        repeat (1000) @(posedge clk);
        reg_write_only(REG_BIST_CTRL, 32'd1);
        bist_wait(started, 1'b1);
    endtask

    task automatic bist_in_traffic();
        longint started;
        started = cycle;
        reg_write_only(REG_BIST_CTRL, 32'd1);
        frozen_until = cycle + BIST_MIN_CYCLES - 160;
        background++;
        fork
            begin
                bist_wait(started, 1'b0);
                background--;
            end
        join_none
    endtask

    task automatic saturate_dropped(input int count);
        longint started;
        started = cycle;
        noc_in_head = 1'b0;
        noc_in_valid = 1'b1;
        for (int k = 0; k < count; k++) begin
            noc_in_data = {8{next_random()}};
            do begin
                @(posedge clk);
            end while (!noc_in_ready);
            last_progress = cycle;
            #0.1;
        end
        noc_in_valid = 1'b0;
        last_progress = cycle;
        if (cycle - started > count + 40) begin
            fail($sformatf("%0d stray flits took %0d cycles", count, cycle - started));
        end
    endtask

    // hooks
    task automatic run_hook(input int number, input logic [255:0] data);
        logic [31:0] status;
        case (number)
            1: begin
                if (drops_after_reset > 0) begin
                    $display("bench: %0d payload flits dropped after the last core reset", drops_after_reset);
                end
                check_errors(data[31:0], data[63:32] + 32'(drops_after_reset));
            end
            2: begin
                reg_write_only(REG_ERROR, data[95:64]);
                reg_read_check(REG_ERROR, data[127:96]);
            end
            3: check_register_map();
            4: bist_idle();
            5: bist_in_traffic();
            6: reset_during_access(1'b0, data[31:0]);
            7: reset_during_access(1'b1, data[31:0]);
            10: begin
                background++;
                fork
                    begin
                        reg_access(1'b0, REG_STATUS, 32'd0, status);
                        if (status[3:0] !== 4'd0 || status[10:8] !== 3'd0) begin
                            fail($sformatf("STATUS %08x while every tile runs jobs", status));
                        end
                        background--;
                    end
                join_none
            end
            11: saturate_dropped(65540);
            14: begin
                while (background > 0) begin
                    idle_cycle();
                end
            end
            13: begin
                reg_read_check(REG_STATUS, 32'h0000_001F);
                for (int m = 0; m < MACROS; m++) begin
                    reg_read_check(REG_BIST_RESULT + 8'(m), 32'd0);
                end
            end
            12: begin
                repeat (16) @(posedge clk);
                // the interface leaves ingress idle open while a packet waits for payload
                reg_read_check(REG_STATUS, 32'h0000_000F, 32'hFFFF_FFEF);
            end
            default: fail($sformatf("unknown hook %0d", number));
        endcase
    endtask

    // barriers
    function automatic bit all_received(input int limit);
        for (int i = 0; i < record_count; i++) begin
            logic [63:0] control;
            control = expected[i][191:128];
            if (control[0] && int'(control[15:8]) == segment && int'(control[31:16]) < limit && !received[i]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic idle_cycle();
        noc_in_valid = 1'b0;
        @(posedge clk);
        #0.1;
    endtask

    task automatic wait_record(input int command);
        int index;
        index = record_of_command[command];
        if (index < 0) begin
            fail($sformatf("barrier on entry %0d, which has no record", command));
        end
        while (!received[index]) begin
            idle_cycle();
        end
    endtask

    task automatic wait_all(input int limit);
        while (!all_received(limit)) begin
            repeat (4) idle_cycle();
        end
    endtask

    // NoC driver
    task automatic send_flit(input logic head, input logic [255:0] data, output bit reset_seen);
        longint released;
        bit presented_in_reset;
        presented_in_reset = 1'b0;
        reset_seen = 1'b0;
        noc_in_valid = 1'b1;
        noc_in_head = head;
        noc_in_data = data;
        forever begin
            @(posedge clk);
            if (!rst_n) begin
                presented_in_reset = 1'b1;
                reset_seen = 1'b1;
            end
            if (noc_in_ready) begin
                break;
            end
        end
        if (presented_in_reset && rst_n && clk_edges_high > 40) begin
            fail("a flit held from the end of a core reset waits over 40 cycles");
        end
        if (frozen_until >= 0 && cycle < frozen_until) begin
            fail("the ingress takes a flit while BIST is due to run");
        end
        if (count_drops) begin
            if (head) begin
                count_drops = 1'b0;
            end else begin
                drops_after_reset++;
            end
        end
        flits_sent++;
        last_progress = cycle;
        #0.1;
        noc_in_valid = 1'b0;
    endtask

    task automatic run_stream();
        int index;
        bit reset_seen;
        index = 0;
        forever begin
            logic [31:0] control;
            logic [255:0] data;
            control = stream[index][287:256];
            data = stream[index][255:0];
            if (control[1]) begin
                break;
            end
            if (control[3]) begin
                wait_record(int'(control[31:16]));
            end
            if (control[7]) begin
                wait_all(index);
            end
            if (control[4]) begin
                run_hook(int'(control[15:8]), data);
            end
            if (!control[2]) begin
                while (gap_percent > 0 && random_below(100) < gap_percent) begin
                    idle_cycle();
                end
                send_flit(control[0], data, reset_seen);
                if (control[5]) begin
                    fork
                        core_reset_pulse(1'b1);
                    join_none
                end
                if (control[6]) begin
                    fork
                        reg_reset_pulse(int'(control[15:8]));
                    join_none
                end
            end
            index++;
            if (index >= STREAM_DEPTH) begin
                fail("stream without an end");
            end
        end
        wait_all(index);
        repeat (8) idle_cycle();
        while (background > 0 || reg_busy || !rst_n || !reg_rst_n) begin
            idle_cycle();
        end
        wait_all(index);
        repeat (200) idle_cycle();
        for (int tile = 0; tile < TILES; tile++) begin
            if (queue_fill[tile].size() != 0 || queue_job[tile].size() != 0) begin
                fail($sformatf("tile %0d: %0d fill and %0d job records never came", tile,
                    queue_fill[tile].size(), queue_job[tile].size()));
            end
        end
        if (in_record) begin
            fail("a record is not finished");
        end
        reg_read_check(REG_STATUS, {21'd0, bist_done_expected & sram_fault, bist_done_expected, 1'b0, 8'h1F});
        check_errors(data_of(index)[31:0], data_of(index)[63:32] + 32'(drops_after_reset));
    endtask

    function automatic logic [255:0] data_of(input int index);
        return stream[index][255:0];
    endfunction

    // figures
    task automatic print_figures();
        string names [FIGURES] = '{"", "group_cycles", "fresh_group_cycles", "dense_one_group_cycles", "dense_three_group_cycles"};
        for (int figure = 1; figure < FIGURES; figure++) begin
            real worst;
            bit any;
            worst = 0.0;
            any = 1'b0;
            for (int tile = 0; tile < TILES; tile++) begin
                if (figure_seen[figure][tile] && figure_groups[figure][tile] > 0) begin
                    real value;
                    value = real'(figure_last[figure][tile] - figure_first[figure][tile]) / real'(figure_groups[figure][tile]);
                    $display("bench: tile %0d %s %0.1f over %0d groups", tile, names[figure], value, figure_groups[figure][tile]);
                    if (value > worst) begin
                        worst = value;
                    end
                    any = 1'b1;
                end
            end
            if (any) begin
                $display("FIGURE %s %0.1f", names[figure], worst);
            end
        end
    endtask

    // watchdog
    initial begin
        forever begin
            #1000;
            if (!finished && cycle - last_progress > 60000) begin
                fail($sformatf("no progress for %0d cycles: %0d flits sent, %0d records", cycle - last_progress,
                    flits_sent, records_seen));
            end
            if ($time > 64'd400_000) begin
                fail("run longer than 400 us");
            end
        end
    end

    // main
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "virus_workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        trace = $test$plusargs("trace");
        sram_fault = $test$plusargs("sram_fault");
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
        case (test_name)
            "sparse": begin
                gap_percent = 20;
                ready_mode = 1;
            end
            "ordering": gap_percent = 25;
            "registers": begin
                gap_percent = 10;
                ready_mode = 1;
            end
            "backpressure": begin
                gap_percent = 5;
                ready_mode = 2;
            end
            default: begin
            end
        endcase
        for (int tile = 0; tile < TILES; tile++) begin
            fills_received[tile] = 0;
            for (int figure = 0; figure < FIGURES; figure++) begin
                figure_seen[figure][tile] = 1'b0;
            end
        end
        load_case();
        $display("bench: %s, %0d record flits expected, clk half period %0.3f ns", test_name, record_count, clk_half);

        // power-on reset of both domains
        #30.0;
        rst_n = 1'b1;
        #3.7;
        reg_rst_n = 1'b1;
        repeat (8) @(posedge clk);
        #0.1;
        monitor_on = 1'b1;
        last_progress = cycle;

        run_stream();
        finished = 1'b1;
        print_figures();
        $display("bench: %0d flits sent, %0d records checked", flits_sent, records_seen);
        $display("bench: %0d register accesses, reg_ack after %0d to %0d reg_clk edges", reg_accesses, reg_wait_least, reg_wait_most);
        $display("BENCH PASS");
        $finish;
    end

endmodule
