// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  // clocks and resets
  logic core_clk;
  logic dfi_clk_fast;
  logic dfi_clk_slow;
  logic apb_clk;
  logic scan_clk;
  logic core_rst_n;
  logic dfi_rst_n;
  logic apb_rst_n;

  // L2
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_opcode;
  logic [19:0]  l2_req_id;
  logic [42:0]  l2_req_addr;
  logic [15:0]  l2_req_attr;
  logic [255:0] l2_req_wdata;
  logic [31:0]  l2_req_wstrb;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data;
  logic [19:0]  l2_rsp_id;
  logic [1:0]   l2_rsp_status;

  // AXI4
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic [3:0]   axi_awregion;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic [3:0]   axi_arregion;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // DFI, pseudo-channel 0
  logic [2:0]   dfi0_row_cmd;
  logic [3:0]   dfi0_row_bank;
  logic [14:0]  dfi0_row_addr;
  logic [1:0]   dfi0_col_cmd;
  logic [3:0]   dfi0_col_bank;
  logic [4:0]   dfi0_col_addr;
  logic [7:0]   dfi0_wrdata_en;
  logic [255:0] dfi0_wrdata;
  logic [7:0]   dfi0_rddata_en;
  logic [7:0]   dfi0_rddata_valid;
  logic [255:0] dfi0_rddata;
  logic         dfi0_init_start;
  logic [4:0]   dfi0_frequency;
  logic         dfi0_init_complete;
  logic         dfi0_ctrlupd_req;
  logic         dfi0_ctrlupd_ack;
  logic         dfi0_phyupd_req;
  logic [1:0]   dfi0_phyupd_type;
  logic         dfi0_phyupd_ack;
  logic         dfi0_lp_ctrl_req;
  logic [3:0]   dfi0_lp_ctrl_wakeup;
  logic         dfi0_lp_ctrl_ack;
  logic         dfi0_dram_clk_disable;

  // DFI, pseudo-channel 1
  logic [2:0]   dfi1_row_cmd;
  logic [3:0]   dfi1_row_bank;
  logic [14:0]  dfi1_row_addr;
  logic [1:0]   dfi1_col_cmd;
  logic [3:0]   dfi1_col_bank;
  logic [4:0]   dfi1_col_addr;
  logic [7:0]   dfi1_wrdata_en;
  logic [255:0] dfi1_wrdata;
  logic [7:0]   dfi1_rddata_en;
  logic [7:0]   dfi1_rddata_valid;
  logic [255:0] dfi1_rddata;
  logic         dfi1_init_start;
  logic [4:0]   dfi1_frequency;
  logic         dfi1_init_complete;
  logic         dfi1_ctrlupd_req;
  logic         dfi1_ctrlupd_ack;
  logic         dfi1_phyupd_req;
  logic [1:0]   dfi1_phyupd_type;
  logic         dfi1_phyupd_ack;
  logic         dfi1_lp_ctrl_req;
  logic [3:0]   dfi1_lp_ctrl_wakeup;
  logic         dfi1_lp_ctrl_ack;
  logic         dfi1_dram_clk_disable;

  // APB and scan
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  nakuru_hcs dut (.*);

  int unsigned cycles;
  int unsigned seed;
  logic [31:0] state;

  // scan clock, 10 ns
  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = !scan_clk;
  end

  // Drive every input at a defined value. The functional clocks stay low and
  // the reset pins stay released, since the scan muxes and reset bypass take
  // over in scan mode.
  initial begin
    core_clk           = 1'b0;
    dfi_clk_fast       = 1'b0;
    dfi_clk_slow       = 1'b0;
    apb_clk            = 1'b0;
    core_rst_n         = 1'b1;
    dfi_rst_n          = 1'b1;
    apb_rst_n          = 1'b1;
    l2_req_valid       = 1'b0;
    l2_req_opcode      = 1'b0;
    l2_req_id          = '0;
    l2_req_addr        = '0;
    l2_req_attr        = '0;
    l2_req_wdata       = '0;
    l2_req_wstrb       = '0;
    l2_rsp_ready       = 1'b0;
    axi_awready        = 1'b0;
    axi_wready         = 1'b0;
    axi_bvalid         = 1'b0;
    axi_bid            = '0;
    axi_bresp          = '0;
    axi_arready        = 1'b0;
    axi_rvalid         = 1'b0;
    axi_rid            = '0;
    axi_rdata          = '0;
    axi_rresp          = '0;
    axi_rlast          = 1'b0;
    dfi0_rddata_valid  = '0;
    dfi0_rddata        = '0;
    dfi0_init_complete = 1'b0;
    dfi0_ctrlupd_ack   = 1'b0;
    dfi0_phyupd_req    = 1'b0;
    dfi0_phyupd_type   = '0;
    dfi0_lp_ctrl_ack   = 1'b0;
    dfi1_rddata_valid  = '0;
    dfi1_rddata        = '0;
    dfi1_init_complete = 1'b0;
    dfi1_ctrlupd_ack   = 1'b0;
    dfi1_phyupd_req    = 1'b0;
    dfi1_phyupd_type   = '0;
    dfi1_lp_ctrl_ack   = 1'b0;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = '0;
    apb_pwdata         = '0;
    apb_pstrb          = '0;
    apb_pprot          = '0;
    scan_mode          = 1'b1;
    scan_en            = 1'b1;
  end

  // shift the pattern and log both ends
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed | 32'h1;
    $display("SCAN START cycles %0d seed %0d", cycles, seed);

    // The first value goes in ahead of the first rising edge, so the chain
    // output turns from X exactly at its length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge scan_clk);
      end

      // step a 32-bit xorshift, one bit per chain
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state;

      // sample just ahead of the rising edge
      #4.9;
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 200 == 199) begin
        $display("SCAN PROGRESS %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    $display("SCAN DONE");
    $finish;
  end

endmodule
