// Gray pointer synchronizer
module nk_dfi_gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;

  // one synchronizer per bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    nk_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[i]),
      .q     (gray_sync[i])
    );
  end

  // convert to binary
  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_sync[i];
    end
  end

endmodule
