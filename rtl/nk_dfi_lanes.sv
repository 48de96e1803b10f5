// DFI data FIFO storage, four byte lanes
module nk_dfi_lanes (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // lane j holds sector bits [64j+63:64j]
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    nk_ram_2clk_64x64 u_ram (
      .write_clk     (write_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*lane +: 64]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*lane +: 64])
    );
  end

endmodule
