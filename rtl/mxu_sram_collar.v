module mxu_sram_collar #(
    parameter WIDTH = 128
) (
    input              clk,
    input              rst_n,

    input              ce,
    input              we,
    input  [7:0]       addr,
    input  [WIDTH-1:0] wdata,

    input              bist_active,
    input              bist_ce,
    input              bist_we,
    input  [7:0]       bist_addr,
    input              bist_data,
    input              bist_check,
    input              bist_expect,
    input              bist_clear,
    output             bist_fail,
    output [7:0]       bist_fail_addr,

    input              scan_en,

    output             macro_ce,
    output             macro_we,
    output [7:0]       macro_addr,
    output [WIDTH-1:0] macro_wdata,
    input  [WIDTH-1:0] macro_rdata
);

    localparam SLICES = WIDTH / 8;

    reg                check_pending;
    reg                check_expect;
    reg  [7:0]         check_addr;
    reg  [SLICES-1:0]  slice_bad;
    reg                compare_pending;
    reg  [7:0]         compare_addr;
    reg                fail;
    reg  [7:0]         fail_addr;

    wire [SLICES-1:0]  slice_mismatch;
    wire               mismatch;

    genvar slice;

    // pin mux
    assign macro_ce = (bist_active ? bist_ce : ce) & rst_n & ~scan_en;
    assign macro_we = bist_active ? bist_we : we;
    assign macro_addr = bist_active ? bist_addr : addr;
    assign macro_wdata = bist_active ? {WIDTH{bist_data}} : wdata;

    // read compare, one byte a slice
    always @(posedge clk) begin
        if (!rst_n) begin
            check_pending <= 1'b0;
            check_expect <= 1'b0;
            check_addr <= 8'd0;
        end else begin
            check_pending <= bist_check;
            check_expect <= bist_expect;
            check_addr <= bist_addr;
        end
    end

    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
            assign slice_mismatch[slice] = check_expect ? ~&macro_rdata[8*slice+7:8*slice] : |macro_rdata[8*slice+7:8*slice];
        end
    endgenerate

    // the compare is split over two cycles because the macro's read data arrives late
    always @(posedge clk) begin
        if (!rst_n) begin
            slice_bad <= {SLICES{1'b0}};
            compare_pending <= 1'b0;
            compare_addr <= 8'd0;
        end else begin
            slice_bad <= slice_mismatch & {SLICES{check_pending}};
            compare_pending <= check_pending;
            compare_addr <= check_addr;
        end
    end

    assign mismatch = compare_pending & (|slice_bad);

    // fail record
    // the flag is an OR rather than an if, so that an unknown read shows as an unknown flag in simulation
    always @(posedge clk) begin
        if (!rst_n || bist_clear) begin
            fail <= 1'b0;
        end else begin
            fail <= fail | mismatch;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || bist_clear) begin
            fail_addr <= 8'd0;
        end else if (mismatch && !fail) begin
            fail_addr <= compare_addr;
        end
    end

    assign bist_fail = fail;
    assign bist_fail_addr = fail_addr;

endmodule
