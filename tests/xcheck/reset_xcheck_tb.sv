// Reset X check bench
`timescale 1ns/100fs

module reset_xcheck_tb;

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

  int unsigned run_ns;
  string       skip_reset;
  bit          checking;
  int unsigned errors;
  int unsigned control_samples;
  int unsigned payload_samples;
  int unsigned dfi_commands;
  realtime     ready_time;
  int unsigned init_wait0;
  int unsigned init_wait1;

  // clocks at their nominal periods
  initial begin
    core_clk = 1'b0;
    forever #0.4545 core_clk = !core_clk;
  end

  initial begin
    dfi_clk_fast = 1'b0;
    forever #0.625 dfi_clk_fast = !dfi_clk_fast;
  end

  initial begin
    dfi_clk_slow = 1'b0;
    forever #1.25 dfi_clk_slow = !dfi_clk_slow;
  end

  initial begin
    apb_clk = 1'b0;
    forever #5 apb_clk = !apb_clk;
  end

  // hold every other input at idle
  initial begin
    scan_clk           = 1'b0;
    l2_req_valid       = 1'b0;
    l2_req_opcode      = 1'b0;
    l2_req_id          = '0;
    l2_req_addr        = '0;
    l2_req_attr        = '0;
    l2_req_wdata       = '0;
    l2_req_wstrb       = '0;
    l2_rsp_ready       = 1'b1;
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
    scan_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
  end

  // Complete the initialization handshake 16 DFI cycles after init_start.
  // Only a clean 1 counts, so an unknown init_start is not echoed back.
  always @(posedge dfi_clk_fast) begin
    if (dfi_rst_n !== 1'b1) begin
      init_wait0         <= 0;
      dfi0_init_complete <= 1'b0;
    end else if (dfi0_init_start === 1'b1 && init_wait0 < 16) begin
      init_wait0 <= init_wait0 + 1;
    end else if (init_wait0 == 16) begin
      dfi0_init_complete <= 1'b1;
    end
  end

  always @(posedge dfi_clk_fast) begin
    if (dfi_rst_n !== 1'b1) begin
      init_wait1         <= 0;
      dfi1_init_complete <= 1'b0;
    end else if (dfi1_init_start === 1'b1 && init_wait1 < 16) begin
      init_wait1 <= init_wait1 + 1;
    end else if (init_wait1 == 16) begin
      dfi1_init_complete <= 1'b1;
    end
  end

  task automatic check(string name, logic [255:0] value, bit payload = 0);
    if (payload) begin
      payload_samples++;
    end else begin
      control_samples++;
    end
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("XCHECK ERROR %0.3f ns %s is %0h", $realtime, name, value);
      end
    end
  endtask

  // core outputs
  always @(negedge core_clk) begin
    if (checking) begin
      check("l2_req_ready", l2_req_ready);
      check("l2_rsp_valid", l2_rsp_valid);
      check("axi_awvalid", axi_awvalid);
      check("axi_wvalid", axi_wvalid);
      check("axi_bready", axi_bready);
      check("axi_arvalid", axi_arvalid);
      check("axi_rready", axi_rready);
      check("axi_awlen", axi_awlen);
      check("axi_awsize", axi_awsize);
      check("axi_awburst", axi_awburst);
      check("axi_awlock", axi_awlock);
      check("axi_arlen", axi_arlen);
      check("axi_arsize", axi_arsize);
      check("axi_arburst", axi_arburst);
      check("axi_arlock", axi_arlock);
      if (l2_rsp_valid === 1'b1) begin
        check("l2_rsp_id", l2_rsp_id, 1);
        check("l2_rsp_status", l2_rsp_status, 1);
      end
      if (axi_awvalid === 1'b1) begin
        check("axi_awid", axi_awid, 1);
        check("axi_awaddr", axi_awaddr, 1);
        check("axi_awcache", axi_awcache, 1);
        check("axi_awprot", axi_awprot, 1);
        check("axi_awqos", axi_awqos, 1);
        check("axi_awregion", axi_awregion, 1);
      end
      if (axi_wvalid === 1'b1) begin
        check("axi_wstrb", axi_wstrb, 1);
        check("axi_wlast", axi_wlast, 1);
      end
      if (axi_arvalid === 1'b1) begin
        check("axi_arid", axi_arid, 1);
        check("axi_araddr", axi_araddr, 1);
        check("axi_arcache", axi_arcache, 1);
        check("axi_arprot", axi_arprot, 1);
        check("axi_arqos", axi_arqos, 1);
        check("axi_arregion", axi_arregion, 1);
      end
      if (l2_req_ready === 1'b1 && ready_time == 0) begin
        ready_time = $realtime;
      end
    end
  end

  // DFI outputs, both pseudo-channels
  always @(negedge dfi_clk_fast) begin
    if (checking) begin
      check("dfi0_row_cmd", dfi0_row_cmd);
      check("dfi0_col_cmd", dfi0_col_cmd);
      check("dfi0_wrdata_en", dfi0_wrdata_en);
      check("dfi0_rddata_en", dfi0_rddata_en);
      check("dfi0_init_start", dfi0_init_start);
      check("dfi0_frequency", dfi0_frequency);
      check("dfi0_ctrlupd_req", dfi0_ctrlupd_req);
      check("dfi0_phyupd_ack", dfi0_phyupd_ack);
      check("dfi0_lp_ctrl_req", dfi0_lp_ctrl_req);
      check("dfi0_lp_ctrl_wakeup", dfi0_lp_ctrl_wakeup);
      check("dfi0_dram_clk_disable", dfi0_dram_clk_disable);
      check("dfi1_row_cmd", dfi1_row_cmd);
      check("dfi1_col_cmd", dfi1_col_cmd);
      check("dfi1_wrdata_en", dfi1_wrdata_en);
      check("dfi1_rddata_en", dfi1_rddata_en);
      check("dfi1_init_start", dfi1_init_start);
      check("dfi1_frequency", dfi1_frequency);
      check("dfi1_ctrlupd_req", dfi1_ctrlupd_req);
      check("dfi1_phyupd_ack", dfi1_phyupd_ack);
      check("dfi1_lp_ctrl_req", dfi1_lp_ctrl_req);
      check("dfi1_lp_ctrl_wakeup", dfi1_lp_ctrl_wakeup);
      check("dfi1_dram_clk_disable", dfi1_dram_clk_disable);
      if (dfi0_row_cmd !== 3'd0 && !$isunknown(dfi0_row_cmd)) begin
        dfi_commands++;
        check("dfi0_row_bank", dfi0_row_bank, 1);
        check("dfi0_row_addr", dfi0_row_addr, 1);
      end
      if (dfi0_col_cmd !== 2'd0 && !$isunknown(dfi0_col_cmd)) begin
        dfi_commands++;
        check("dfi0_col_bank", dfi0_col_bank, 1);
        check("dfi0_col_addr", dfi0_col_addr, 1);
      end
      if (dfi1_row_cmd !== 3'd0 && !$isunknown(dfi1_row_cmd)) begin
        dfi_commands++;
        check("dfi1_row_bank", dfi1_row_bank, 1);
        check("dfi1_row_addr", dfi1_row_addr, 1);
      end
      if (dfi1_col_cmd !== 2'd0 && !$isunknown(dfi1_col_cmd)) begin
        dfi_commands++;
        check("dfi1_col_bank", dfi1_col_bank, 1);
        check("dfi1_col_addr", dfi1_col_addr, 1);
      end
    end
  end

  // APB outputs
  always @(negedge apb_clk) begin
    if (checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // assert the resets, release APB, DFI and core in turn, then watch
  initial begin
    if (!$value$plusargs("run_ns=%d", run_ns)) begin
      run_ns = 4000;
    end
    if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
      skip_reset = "none";
    end
    core_rst_n = skip_reset == "core";
    dfi_rst_n  = skip_reset == "dfi";
    apb_rst_n  = skip_reset == "apb";
    $display("XCHECK START run %0d ns, reset left released: %s", run_ns, skip_reset);

    #100;
    checking = 1;
    $display("XCHECK %0.1f ns checking starts, resets held", $realtime);
    #100;
    apb_rst_n = 1'b1;
    $display("XCHECK %0.1f ns APB reset released", $realtime);
    #100;
    dfi_rst_n = 1'b1;
    $display("XCHECK %0.1f ns DFI reset released", $realtime);
    #100;
    core_rst_n = 1'b1;
    $display("XCHECK %0.1f ns core reset released", $realtime);

    repeat ((run_ns - 400) / 1000) begin
      #1000;
      $display("XCHECK %0.1f ns %0d control and %0d payload samples, %0d unknown, %0d DFI commands",
               $realtime, control_samples, payload_samples, errors, dfi_commands);
    end
    #((run_ns - 400) % 1000);

    $display("XCHECK l2_req_ready first high at %0.1f ns, %0d DFI commands seen", ready_time, dfi_commands);
    if (errors == 0 && control_samples > 0) begin
      $display("XCHECK PASS %0d control and %0d payload samples, none unknown", control_samples, payload_samples);
    end else begin
      $display("XCHECK FAIL %0d of %0d samples unknown", errors, control_samples + payload_samples);
    end
    $finish;
  end

endmodule
