module mxu_cluster_arbiter (
  input clk,
  input rst_n,
  input [4:0] request,
  output [4:0] grant
);

  // requesters above the last winner go first
  reg [4:0] above_last;

  // ahead[5*i+j] is set when requester j goes before requester i. It depends
  // on the mask alone, which keeps the request path to three gates.
  wire [24:0] ahead;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_requester
      for (j = 0; j < 5; j = j + 1) begin : g_other
        if (j < i) begin : g_below
          assign ahead[5*i+j] = above_last[j] | ~above_last[i];
        end else if (j > i) begin : g_above
          assign ahead[5*i+j] = above_last[j] & ~above_last[i];
        end else begin : g_self
          assign ahead[5*i+j] = 1'b0;
        end
      end
      assign grant[i] = request[i] & ~|(request & ahead[5*i+4:5*i]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      above_last <= 5'b11111;
    else if (request != 5'd0) begin
      above_last[0] <= 1'b0;
      above_last[1] <= grant[0];
      above_last[2] <= |grant[1:0];
      above_last[3] <= |grant[2:0];
      above_last[4] <= |grant[3:0];
    end
  end

endmodule
