module fakeram_256x64 (
    output reg [63:0]  rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [63:0]  wd_in,
    input              clk,
    input              ce_in
);

    reg [63:0] mem [0:255];

    integer row;

    // Memory faults for the BIST run, only with +sram_fault and only in the
    // macros of tiles 1 and 3 (an instance path that holds u_tile1 or u_tile3):
    // bit 0 of row 0xFE reads as 1 (stuck-at-1), and a write that takes bit 0
    // of row 0xF0 from 0 to 1 inverts bit 0 of row 0xF8 (an inversion coupling
    // fault). March C- first reads a wrong value at row 0xF8 (read 0 up, after
    // row 0xF0 was written 1) and last at row 0xFE (read 0 down), so the first
    // failing row that BIST records is 0xF8.
    localparam [7:0] STUCK_ROW = 8'hFE;
    localparam [7:0] AGGRESSOR_ROW = 8'hF0;
    localparam [7:0] VICTIM_ROW = 8'hF8;

    reg faulty = 1'b0;
    reg [8*256-1:0] path;
    integer place;

    // plain Verilog, since Icarus reads these models too (scripts/xcheck.sh, scripts/fill_latency.sh)
    initial begin
        if ($test$plusargs("sram_fault")) begin
            $sformat(path, "%m");
            for (place = 0; place + 7 <= 256; place = place + 1) begin
                if (path[8*place +: 56] == "u_tile1" || path[8*place +: 56] == "u_tile3") begin
                    faulty = 1'b1;
                end
            end
        end
    end

    // a write replaces the word, and a read returns the word before the write
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (row = 0; row < 256; row = row + 1) begin
                    mem[row] <= {64{1'bx}};
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
                if (faulty && addr_in == AGGRESSOR_ROW && !mem[AGGRESSOR_ROW][0] && wd_in[0]) begin
                    mem[VICTIM_ROW][0] <= ~mem[VICTIM_ROW][0];
                end
            end
            rd_out <= mem[addr_in] | {{63{1'b0}}, faulty && addr_in == STUCK_ROW};
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
