module mxu_cluster_return (
  input clk,
  input rst_n,
  input scan_en,
  input [4:0] read_valid,
  input [19:0] read_tile,
  input [9:0] read_tag,
  input [639:0] sram_rdata,
  output reg [3:0] fill_rsp_valid,
  output reg [7:0] fill_rsp_tag,
  output [511:0] fill_rsp_data,
  output idle
);

  // bank read registers
  reg [4:0] bank_valid;
  reg [19:0] bank_tile;
  reg [9:0] bank_tag;
  wire [639:0] bank_data;

  always @(posedge clk) begin
    if (!rst_n)
      bank_valid <= 5'd0;
    else
      bank_valid <= read_valid;
  end

  always @(posedge clk) begin
    bank_tile <= read_tile;
    bank_tag <= read_tag;
  end

  genvar t;
  genvar i;

  generate
    for (t = 0; t < 5; t = t + 1) begin : g_bank
      mxu_cluster_gated_register #(.WIDTH(128)) u_data (
        .clk(clk),
        .scan_en(scan_en),
        .load(read_valid[t]),
        .d(sram_rdata[128*t+127:128*t]),
        .q(bank_data[128*t+127:128*t])
      );
    end
  endgenerate

  // response registers beside each tile
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_tile
      wire [4:0] select;
      assign select[0] = bank_valid[0] & bank_tile[i];
      assign select[1] = bank_valid[1] & bank_tile[4+i];
      assign select[2] = bank_valid[2] & bank_tile[8+i];
      assign select[3] = bank_valid[3] & bank_tile[12+i];
      assign select[4] = bank_valid[4] & bank_tile[16+i];

      wire [127:0] data = ({128{select[0]}} & bank_data[127:0])
                        | ({128{select[1]}} & bank_data[255:128])
                        | ({128{select[2]}} & bank_data[383:256])
                        | ({128{select[3]}} & bank_data[511:384])
                        | ({128{select[4]}} & bank_data[639:512]);

      always @(posedge clk) begin
        if (!rst_n)
          fill_rsp_valid[i] <= 1'b0;
        else
          fill_rsp_valid[i] <= |select;
      end

      always @(posedge clk) begin
        fill_rsp_tag[2*i+1:2*i] <= ({2{select[0]}} & bank_tag[1:0])
                                 | ({2{select[1]}} & bank_tag[3:2])
                                 | ({2{select[2]}} & bank_tag[5:4])
                                 | ({2{select[3]}} & bank_tag[7:6])
                                 | ({2{select[4]}} & bank_tag[9:8]);
      end

      mxu_cluster_gated_register #(.WIDTH(128)) u_response (
        .clk(clk),
        .scan_en(scan_en),
        .load(|select),
        .d(data),
        .q(fill_rsp_data[128*i+127:128*i])
      );
    end
  endgenerate

  assign idle = ~|bank_valid & ~|fill_rsp_valid;

endmodule
