module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    integer row;

    // a write replaces the word, and a read returns the word before the write
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (row = 0; row < 256; row = row + 1) begin
                    mem[row] <= {128{1'bx}};
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
