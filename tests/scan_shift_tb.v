`timescale 1ns/1ps

module scan_shift_tb;

    parameter CHAINS = 4;
    parameter PATTERN = 256;
    parameter LONGEST = 1;
    parameter [16*CHAINS-1:0] LENGTHS = 0;
    parameter [CHAINS-1:0] INVERTS = 0;

    reg clk = 1'b0;
    reg [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;

    integer cycle;
    integer chain;
    integer length;
    reg expected;
    reg [31:0] wrong [0:CHAINS-1];
    reg [31:0] first_wrong [0:CHAINS-1];
    reg [31:0] failed_chains;

    scan_shift_dut dut (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // bits hashed from chain and cycle, so that swapped chains and wrong lengths both show
    function pattern_bit;
        input integer chain_index;
        input integer shift;
        reg [31:0] mix;
        begin
            mix = shift * 32'h9e3779b1 + chain_index * 32'h85ebca6b + 32'h1234567;
            mix = mix ^ (mix >> 16);
            mix = mix * 32'h7feb352d;
            mix = mix ^ (mix >> 15);
            mix = mix * 32'h846ca68b;
            mix = mix ^ (mix >> 16);
            pattern_bit = mix[0];
        end
    endfunction

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            wrong[chain] = 0;
            first_wrong[chain] = 0;
        end

        // the bit driven before edge n leaves a chain before edge n + length
        for (cycle = 0; cycle < LONGEST + PATTERN; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern_bit(chain, cycle);
            end
            #2;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = LENGTHS[16*chain +: 16];
                if (cycle >= length && cycle < length + PATTERN) begin
                    expected = pattern_bit(chain, cycle - length) ^ INVERTS[chain];
                    if (scan_out[chain] !== expected) begin
                        if (wrong[chain] == 0) begin
                            first_wrong[chain] = cycle - length;
                        end
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end
            #3;
            clk = 1'b1;
            #5;
            clk = 1'b0;
        end

        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d shifts, %0d of %0d bits wrong, first at bit %0d", chain,
                     LENGTHS[16*chain +: 16], wrong[chain], PATTERN, first_wrong[chain]);
            if (wrong[chain] != 0) begin
                failed_chains = failed_chains + 1;
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL: %0d chains", failed_chains);
        end
        $finish;
    end

endmodule
