// Nakuru-HCS top-level testbench
`timescale 1ns/1ps

module nakuru_tb;
  import nk_tb_pkg::*;

  // run settings
  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  real         timeout_us;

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

  // DFI, both groups
  logic [1:0][2:0]   dfi_row_cmd;
  logic [1:0][3:0]   dfi_row_bank;
  logic [1:0][14:0]  dfi_row_addr;
  logic [1:0][1:0]   dfi_col_cmd;
  logic [1:0][3:0]   dfi_col_bank;
  logic [1:0][4:0]   dfi_col_addr;
  logic [1:0][7:0]   dfi_wrdata_en;
  logic [1:0][255:0] dfi_wrdata;
  logic [1:0][7:0]   dfi_rddata_en;
  logic [1:0][7:0]   dfi_rddata_valid;
  logic [1:0][255:0] dfi_rddata;
  logic [1:0]        dfi_init_start;
  logic [1:0][4:0]   dfi_frequency;
  logic [1:0]        dfi_init_complete;
  logic [1:0]        dfi_ctrlupd_req;
  logic [1:0]        dfi_ctrlupd_ack;
  logic [1:0]        dfi_phyupd_req;
  logic [1:0][1:0]   dfi_phyupd_type;
  logic [1:0]        dfi_phyupd_ack;
  logic [1:0]        dfi_lp_ctrl_req;
  logic [1:0][3:0]   dfi_lp_ctrl_wakeup;
  logic [1:0]        dfi_lp_ctrl_ack;
  logic [1:0]        dfi_dram_clk_disable;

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

  nakuru_hcs dut (
    .core_clk              (core_clk),
    .dfi_clk_fast          (dfi_clk_fast),
    .dfi_clk_slow          (dfi_clk_slow),
    .apb_clk               (apb_clk),
    .scan_clk              (scan_clk),
    .core_rst_n            (core_rst_n),
    .dfi_rst_n             (dfi_rst_n),
    .apb_rst_n             (apb_rst_n),
    .l2_req_valid          (l2_req_valid),
    .l2_req_ready          (l2_req_ready),
    .l2_req_opcode         (l2_req_opcode),
    .l2_req_id             (l2_req_id),
    .l2_req_addr           (l2_req_addr),
    .l2_req_attr           (l2_req_attr),
    .l2_req_wdata          (l2_req_wdata),
    .l2_req_wstrb          (l2_req_wstrb),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_ready          (l2_rsp_ready),
    .l2_rsp_data           (l2_rsp_data),
    .l2_rsp_id             (l2_rsp_id),
    .l2_rsp_status         (l2_rsp_status),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awlock            (axi_awlock),
    .axi_awcache           (axi_awcache),
    .axi_awprot            (axi_awprot),
    .axi_awqos             (axi_awqos),
    .axi_awregion          (axi_awregion),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arlock            (axi_arlock),
    .axi_arcache           (axi_arcache),
    .axi_arprot            (axi_arprot),
    .axi_arqos             (axi_arqos),
    .axi_arregion          (axi_arregion),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .dfi0_row_cmd          (dfi_row_cmd[0]),
    .dfi0_row_bank         (dfi_row_bank[0]),
    .dfi0_row_addr         (dfi_row_addr[0]),
    .dfi0_col_cmd          (dfi_col_cmd[0]),
    .dfi0_col_bank         (dfi_col_bank[0]),
    .dfi0_col_addr         (dfi_col_addr[0]),
    .dfi0_wrdata_en        (dfi_wrdata_en[0]),
    .dfi0_wrdata           (dfi_wrdata[0]),
    .dfi0_rddata_en        (dfi_rddata_en[0]),
    .dfi0_rddata_valid     (dfi_rddata_valid[0]),
    .dfi0_rddata           (dfi_rddata[0]),
    .dfi0_init_start       (dfi_init_start[0]),
    .dfi0_frequency        (dfi_frequency[0]),
    .dfi0_init_complete    (dfi_init_complete[0]),
    .dfi0_ctrlupd_req      (dfi_ctrlupd_req[0]),
    .dfi0_ctrlupd_ack      (dfi_ctrlupd_ack[0]),
    .dfi0_phyupd_req       (dfi_phyupd_req[0]),
    .dfi0_phyupd_type      (dfi_phyupd_type[0]),
    .dfi0_phyupd_ack       (dfi_phyupd_ack[0]),
    .dfi0_lp_ctrl_req      (dfi_lp_ctrl_req[0]),
    .dfi0_lp_ctrl_wakeup   (dfi_lp_ctrl_wakeup[0]),
    .dfi0_lp_ctrl_ack      (dfi_lp_ctrl_ack[0]),
    .dfi0_dram_clk_disable (dfi_dram_clk_disable[0]),
    .dfi1_row_cmd          (dfi_row_cmd[1]),
    .dfi1_row_bank         (dfi_row_bank[1]),
    .dfi1_row_addr         (dfi_row_addr[1]),
    .dfi1_col_cmd          (dfi_col_cmd[1]),
    .dfi1_col_bank         (dfi_col_bank[1]),
    .dfi1_col_addr         (dfi_col_addr[1]),
    .dfi1_wrdata_en        (dfi_wrdata_en[1]),
    .dfi1_wrdata           (dfi_wrdata[1]),
    .dfi1_rddata_en        (dfi_rddata_en[1]),
    .dfi1_rddata_valid     (dfi_rddata_valid[1]),
    .dfi1_rddata           (dfi_rddata[1]),
    .dfi1_init_start       (dfi_init_start[1]),
    .dfi1_frequency        (dfi_frequency[1]),
    .dfi1_init_complete    (dfi_init_complete[1]),
    .dfi1_ctrlupd_req      (dfi_ctrlupd_req[1]),
    .dfi1_ctrlupd_ack      (dfi_ctrlupd_ack[1]),
    .dfi1_phyupd_req       (dfi_phyupd_req[1]),
    .dfi1_phyupd_type      (dfi_phyupd_type[1]),
    .dfi1_phyupd_ack       (dfi_phyupd_ack[1]),
    .dfi1_lp_ctrl_req      (dfi_lp_ctrl_req[1]),
    .dfi1_lp_ctrl_wakeup   (dfi_lp_ctrl_wakeup[1]),
    .dfi1_lp_ctrl_ack      (dfi_lp_ctrl_ack[1]),
    .dfi1_dram_clk_disable (dfi_dram_clk_disable[1]),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_pprot             (apb_pprot),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ---------------------------------------------------------------
  // models

  timing_t     timing_fast_check;
  timing_t     timing_slow_check;
  logic [1:0]  phyupd_enable;
  logic [1:0]  ctrlupd_ack_enable;
  logic [1:0]  partial_valid_request;
  logic [1:0]  phy_rate;
  logic [1:0]  phy_self_refresh;
  logic [1:0]  phy_running;
  int unsigned phy_refresh_count [2];
  int unsigned phy_activate_count [2];
  int unsigned phy_read_count [2];
  int unsigned phy_write_count [2];
  int unsigned phy_rate_change_count [2];
  int unsigned phy_init_count [2];
  int unsigned phy_phyupd_count [2];
  int unsigned phy_ctrlupd_count [2];
  int unsigned phy_partial_count [2];
  logic [1:0]  phy_last_phyupd_type [2];
  longint      phy_last_activate_ps [2];

  nk_tb_hbm #(.PC(0)) u_hbm0 (
    .dfi_clk_fast          (dfi_clk_fast),
    .dfi_clk_slow          (dfi_clk_slow),
    .dfi_rst_n             (dfi_rst_n),
    .row_cmd               (dfi_row_cmd[0]),
    .row_bank              (dfi_row_bank[0]),
    .row_addr              (dfi_row_addr[0]),
    .col_cmd               (dfi_col_cmd[0]),
    .col_bank              (dfi_col_bank[0]),
    .col_addr              (dfi_col_addr[0]),
    .wrdata_en             (dfi_wrdata_en[0]),
    .wrdata                (dfi_wrdata[0]),
    .rddata_en             (dfi_rddata_en[0]),
    .rddata_valid          (dfi_rddata_valid[0]),
    .rddata                (dfi_rddata[0]),
    .init_start            (dfi_init_start[0]),
    .frequency             (dfi_frequency[0]),
    .init_complete         (dfi_init_complete[0]),
    .ctrlupd_req           (dfi_ctrlupd_req[0]),
    .ctrlupd_ack           (dfi_ctrlupd_ack[0]),
    .phyupd_req            (dfi_phyupd_req[0]),
    .phyupd_type           (dfi_phyupd_type[0]),
    .phyupd_ack            (dfi_phyupd_ack[0]),
    .lp_ctrl_req           (dfi_lp_ctrl_req[0]),
    .lp_ctrl_wakeup        (dfi_lp_ctrl_wakeup[0]),
    .lp_ctrl_ack           (dfi_lp_ctrl_ack[0]),
    .dram_clk_disable      (dfi_dram_clk_disable[0]),
    .timing_fast           (timing_fast_check),
    .timing_slow           (timing_slow_check),
    .phyupd_enable         (phyupd_enable[0]),
    .ctrlupd_ack_enable    (ctrlupd_ack_enable[0]),
    .partial_valid_request (partial_valid_request[0]),
    .rate                  (phy_rate[0]),
    .self_refresh          (phy_self_refresh[0]),
    .running               (phy_running[0]),
    .refresh_count         (phy_refresh_count[0]),
    .activate_count        (phy_activate_count[0]),
    .read_count            (phy_read_count[0]),
    .write_count           (phy_write_count[0]),
    .rate_change_count     (phy_rate_change_count[0]),
    .init_count            (phy_init_count[0]),
    .phyupd_count          (phy_phyupd_count[0]),
    .ctrlupd_count         (phy_ctrlupd_count[0]),
    .partial_valid_count   (phy_partial_count[0]),
    .last_phyupd_type      (phy_last_phyupd_type[0]),
    .last_activate_ps      (phy_last_activate_ps[0])
  );

  nk_tb_hbm #(.PC(1)) u_hbm1 (
    .dfi_clk_fast          (dfi_clk_fast),
    .dfi_clk_slow          (dfi_clk_slow),
    .dfi_rst_n             (dfi_rst_n),
    .row_cmd               (dfi_row_cmd[1]),
    .row_bank              (dfi_row_bank[1]),
    .row_addr              (dfi_row_addr[1]),
    .col_cmd               (dfi_col_cmd[1]),
    .col_bank              (dfi_col_bank[1]),
    .col_addr              (dfi_col_addr[1]),
    .wrdata_en             (dfi_wrdata_en[1]),
    .wrdata                (dfi_wrdata[1]),
    .rddata_en             (dfi_rddata_en[1]),
    .rddata_valid          (dfi_rddata_valid[1]),
    .rddata                (dfi_rddata[1]),
    .init_start            (dfi_init_start[1]),
    .frequency             (dfi_frequency[1]),
    .init_complete         (dfi_init_complete[1]),
    .ctrlupd_req           (dfi_ctrlupd_req[1]),
    .ctrlupd_ack           (dfi_ctrlupd_ack[1]),
    .phyupd_req            (dfi_phyupd_req[1]),
    .phyupd_type           (dfi_phyupd_type[1]),
    .phyupd_ack            (dfi_phyupd_ack[1]),
    .lp_ctrl_req           (dfi_lp_ctrl_req[1]),
    .lp_ctrl_wakeup        (dfi_lp_ctrl_wakeup[1]),
    .lp_ctrl_ack           (dfi_lp_ctrl_ack[1]),
    .dram_clk_disable      (dfi_dram_clk_disable[1]),
    .timing_fast           (timing_fast_check),
    .timing_slow           (timing_slow_check),
    .phyupd_enable         (phyupd_enable[1]),
    .ctrlupd_ack_enable    (ctrlupd_ack_enable[1]),
    .partial_valid_request (partial_valid_request[1]),
    .rate                  (phy_rate[1]),
    .self_refresh          (phy_self_refresh[1]),
    .running               (phy_running[1]),
    .refresh_count         (phy_refresh_count[1]),
    .activate_count        (phy_activate_count[1]),
    .read_count            (phy_read_count[1]),
    .write_count           (phy_write_count[1]),
    .rate_change_count     (phy_rate_change_count[1]),
    .init_count            (phy_init_count[1]),
    .phyupd_count          (phy_phyupd_count[1]),
    .ctrlupd_count         (phy_ctrlupd_count[1]),
    .partial_valid_count   (phy_partial_count[1]),
    .last_phyupd_type      (phy_last_phyupd_type[1]),
    .last_activate_ps      (phy_last_activate_ps[1])
  );

  int unsigned axi_latency_min;
  int unsigned axi_latency_max;
  int unsigned axi_ready_percent;
  int unsigned axi_error_permille;
  logic [14:0] request_attr;
  int unsigned axi_read_count;
  int unsigned axi_write_count;
  int unsigned axi_error_count;
  int unsigned axi_outstanding_reads;
  int unsigned axi_outstanding_writes;
  int unsigned axi_max_outstanding;

  nk_tb_axi_memory u_axi_memory (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .awvalid            (axi_awvalid),
    .awready            (axi_awready),
    .awid               (axi_awid),
    .awaddr             (axi_awaddr),
    .awlen              (axi_awlen),
    .awsize             (axi_awsize),
    .awburst            (axi_awburst),
    .awlock             (axi_awlock),
    .awcache            (axi_awcache),
    .awprot             (axi_awprot),
    .awqos              (axi_awqos),
    .awregion           (axi_awregion),
    .wvalid             (axi_wvalid),
    .wready             (axi_wready),
    .wdata              (axi_wdata),
    .wstrb              (axi_wstrb),
    .wlast              (axi_wlast),
    .bvalid             (axi_bvalid),
    .bready             (axi_bready),
    .bid                (axi_bid),
    .bresp              (axi_bresp),
    .arvalid            (axi_arvalid),
    .arready            (axi_arready),
    .arid               (axi_arid),
    .araddr             (axi_araddr),
    .arlen              (axi_arlen),
    .arsize             (axi_arsize),
    .arburst            (axi_arburst),
    .arlock             (axi_arlock),
    .arcache            (axi_arcache),
    .arprot             (axi_arprot),
    .arqos              (axi_arqos),
    .arregion           (axi_arregion),
    .rvalid             (axi_rvalid),
    .rready             (axi_rready),
    .rid                (axi_rid),
    .rdata              (axi_rdata),
    .rresp              (axi_rresp),
    .rlast              (axi_rlast),
    .latency_min        (axi_latency_min),
    .latency_max        (axi_latency_max),
    .ready_percent      (axi_ready_percent),
    .error_permille     (axi_error_permille),
    .expected_attr      (request_attr),
    .read_count         (axi_read_count),
    .write_count        (axi_write_count),
    .error_count        (axi_error_count),
    .outstanding_reads  (axi_outstanding_reads),
    .outstanding_writes (axi_outstanding_writes),
    .max_outstanding    (axi_max_outstanding)
  );

  int unsigned accepted_count;
  int unsigned response_count;
  int unsigned l2_read_count;
  int unsigned l2_write_count;
  int unsigned error_response_count;
  int unsigned dropped_count;
  int unsigned outstanding;

  nk_tb_scoreboard u_scoreboard (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .req_valid            (l2_req_valid),
    .req_ready            (l2_req_ready),
    .req_opcode           (l2_req_opcode),
    .req_id               (l2_req_id),
    .req_addr             (l2_req_addr),
    .req_attr             (l2_req_attr),
    .req_wdata            (l2_req_wdata),
    .req_wstrb            (l2_req_wstrb),
    .rsp_valid            (l2_rsp_valid),
    .rsp_ready            (l2_rsp_ready),
    .rsp_data             (l2_rsp_data),
    .rsp_id               (l2_rsp_id),
    .rsp_status           (l2_rsp_status),
    .accepted_count       (accepted_count),
    .response_count       (response_count),
    .read_count           (l2_read_count),
    .write_count          (l2_write_count),
    .error_response_count (error_response_count),
    .dropped_count        (dropped_count),
    .outstanding          (outstanding)
  );

  nk_tb_apb_driver u_apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------
  // clocks

  function automatic realtime now_ns();
    return $realtime;
  endfunction

  // split the core period into whole picoseconds so that the mean period is exact
  initial begin
    int high_ps;
    int low_ps;
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    high_ps = int'(core_period_ns * 500.0);
    low_ps = int'(core_period_ns * 1000.0) - high_ps;
    #0.1;
    forever begin
      core_clk = 1;
      #(high_ps * 1ps);
      core_clk = 0;
      #(low_ps * 1ps);
    end
  end

  // offsets keep the edges of the two DFI sources apart
  initial begin
    dfi_clk_fast = 0;
    #0.3;
    forever begin
      dfi_clk_fast = 1;
      #0.625;
      dfi_clk_fast = 0;
      #0.625;
    end
  end

  initial begin
    dfi_clk_slow = 0;
    #0.7;
    forever begin
      dfi_clk_slow = 1;
      #1.25;
      dfi_clk_slow = 0;
      #1.25;
    end
  end

  initial begin
    apb_clk = 0;
    #0.2;
    forever begin
      apb_clk = 1;
      #5;
      apb_clk = 0;
      #5;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5;
      scan_clk = ~scan_clk;
    end
  end

  longint core_cycle;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ---------------------------------------------------------------
  // register shadow and the timing that the DRAM model holds the controller to

  logic [31:0] register_value [12];
  logic [31:0] copy_value [12];
  bit          copies_uncertain;
  realtime     settle_until;

  function automatic timing_t set_of(logic [31:0] values [12], bit slow);
    int base;
    base = slow ? 8 : 4;
    return unpack_timing(values[base], values[base + 1], values[base + 2], values[base + 3]);
  endfunction

  function automatic void update_check_timing(bit settled);
    timing_t fast_new;
    timing_t slow_new;
    fast_new = set_of(copy_value, 0);
    slow_new = set_of(copy_value, 1);
    if (copies_uncertain) begin
      fast_new = timing_min(fast_new, set_of(register_value, 0));
      slow_new = timing_min(slow_new, set_of(register_value, 1));
    end
    if (settled) begin
      timing_fast_check = fast_new;
      timing_slow_check = slow_new;
    end else begin
      timing_fast_check = timing_min(timing_fast_check, fast_new);
      timing_slow_check = timing_min(timing_slow_check, slow_new);
    end
  endfunction

  always @(posedge apb_clk) begin
    if (settle_until > 0 && now_ns() > settle_until) begin
      settle_until = 0;
      update_check_timing(1);
    end
  end

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    int index;
    index = address[5:2];
    u_apb.write(address, value);
    if (address == REG_STATUS || index > 11) begin
      return;
    end
    register_value[index] = value;
    copy_value[index] = value;
    if (copies_uncertain) begin
      for (int i = 0; i < 12; i++) begin
        copy_value[i] = register_value[i];
      end
    end
    update_check_timing(0);
    settle_until = now_ns() + 2000.0;
  endtask

  task automatic status_read(output logic [31:0] value);
    u_apb.read(REG_STATUS, value);
  endtask

  // ---------------------------------------------------------------
  // L2 request driver

  typedef struct {
    logic         opcode;
    logic [19:0]  id;
    logic [42:0]  addr;
    logic [15:0]  attr;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
    int           gap;
    bit           from_vector;
    logic [255:0] expected;
  } request_t;

  request_t     request_queue [$];
  request_t     current;
  bit           presenting;
  int           gap_count;
  logic [19:0]  next_id;
  logic [255:0] vector_expected [logic [19:0]];
  int unsigned  vector_checked;
  int unsigned  rsp_ready_percent;
  bit           rsp_hold;
  longint       first_ready_cycle;
  bit           watch_first_accept;
  bit           first_accept_seen;

  function automatic bit chance(int unsigned percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  always @(posedge core_clk) begin
    if (l2_req_valid && l2_req_ready) begin
      presenting = 0;
      if (current.from_vector && !current.opcode) begin
        vector_expected[current.id] = current.expected;
      end
      if (watch_first_accept) begin
        first_accept_seen = 1;
        watch_first_accept = 0;
      end
    end
    if (!presenting && request_queue.size() != 0) begin
      if (gap_count < request_queue[0].gap) begin
        gap_count++;
      end else begin
        current = request_queue.pop_front();
        presenting = 1;
        gap_count = 0;
      end
    end
    l2_req_valid <= presenting;
    l2_req_opcode <= current.opcode;
    l2_req_id <= current.id;
    l2_req_addr <= current.addr;
    l2_req_attr <= current.attr;
    l2_req_wdata <= current.wdata;
    l2_req_wstrb <= current.wstrb;
    l2_rsp_ready <= !rsp_hold && chance(rsp_ready_percent);
  end

  // vector expectations, besides the scoreboard
  always @(posedge core_clk) begin
    if (core_rst_n && l2_rsp_valid && l2_rsp_ready && vector_expected.exists(l2_rsp_id)) begin
      if (l2_rsp_data !== vector_expected[l2_rsp_id]) begin
        report_error($sformatf("vector read ID %h returned %h, vector expects %h", l2_rsp_id, l2_rsp_data,
                               vector_expected[l2_rsp_id]));
      end
      vector_expected.delete(l2_rsp_id);
      vector_checked++;
    end
  end

  function automatic request_t make_request(logic opcode, logic [42:0] addr, logic [31:0] mask, bit allocate);
    request_t r;
    r.opcode = opcode;
    r.id = next_id;
    next_id++;
    r.addr = addr;
    r.attr = {allocate, request_attr};
    r.wdata = opcode ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    r.wstrb = opcode ? mask : '0;
    r.gap = 0;
    r.from_vector = 0;
    r.expected = '0;
    return r;
  endfunction

  task automatic send(request_t r);
    while (request_queue.size() >= 64) begin
      @(posedge core_clk);
    end
    request_queue.push_back(r);
  endtask

  task automatic send_read(logic [42:0] addr, bit allocate = 1);
    send(make_request(0, addr, 32'h0, allocate));
  endtask

  task automatic send_write(logic [42:0] addr, logic [31:0] mask, bit allocate = 1);
    send(make_request(1, addr, mask, allocate));
  endtask

  task automatic wait_drain(int unsigned limit_cycles = 200000);
    longint start;
    start = core_cycle;
    while ((request_queue.size() != 0 || presenting || outstanding != 0) && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (request_queue.size() != 0 || presenting || outstanding != 0) begin
      report_error($sformatf("traffic not drained in %0d core cycles: %0d queued, %0d outstanding",
                             limit_cycles, request_queue.size(), outstanding));
    end
  endtask

  // ---------------------------------------------------------------
  // traffic

  logic [42:0] hot_sets [$];

  function automatic logic [31:0] random_mask();
    int choice;
    logic [31:0] mask;
    choice = $urandom_range(0, 9);
    if (choice < 5) begin
      return 32'hFFFF_FFFF;
    end
    if (choice < 7) begin
      return 32'h1 << $urandom_range(0, 31);
    end
    mask = $urandom;
    if (mask == 0 || mask == 32'hFFFF_FFFF) begin
      mask = 32'h00FF_FF00;
    end
    return mask;
  endfunction

  // sets within the first 64 tag bursts of each pseudo-channel, which the default initializer range covers
  function automatic logic [42:0] random_cached(int tag_count);
    logic [42:0] addr;
    logic [24:0] set;
    set = hot_sets[$urandom_range(0, hot_sets.size() - 1)][24:0];
    addr = {4'd0, 14'($urandom_range(0, tag_count - 1)), set};
    return addr;
  endfunction

  function automatic logic [42:0] random_uncached();
    logic [42:0] addr;
    addr = {$urandom, $urandom};
    if ($urandom_range(0, 1) == 0) begin
      addr[42:39] = 4'(1 + $urandom_range(0, 14));
    end else begin
      addr[42:39] = 0;
      addr[24:21] = 4'hF;
      addr[38:25] = 14'($urandom_range(0, 3));
      addr[20:8] = 0;
    end
    return addr;
  endfunction

  task automatic make_hot_sets(int count);
    logic [42:0] set;
    hot_sets.delete();
    for (int i = 0; i < count; i++) begin
      set = '0;
      set[10:0] = 11'($urandom);
      hot_sets.push_back(set);
    end
  endtask

  task automatic random_traffic(int count, int uncached_percent, int write_percent, int tag_count = 4);
    logic [42:0] addr;
    bit allocate;
    for (int i = 0; i < count; i++) begin
      addr = chance(uncached_percent) ? random_uncached() : random_cached(tag_count);
      allocate = chance(90);
      if (chance(write_percent)) begin
        send_write(addr, random_mask(), allocate);
      end else begin
        send_read(addr, allocate);
      end
    end
  endtask

  // ---------------------------------------------------------------
  // vectors from the reference model

  localparam int VECTOR_W = 652;
  localparam int VECTOR_MAX = 8192;

  logic [VECTOR_W-1:0] vectors [VECTOR_MAX];

  task automatic play_vectors(string file);
    int count;
    int classes [16];
    request_t r;
    logic [VECTOR_W-1:0] v;
    for (int i = 0; i < VECTOR_MAX; i++) begin
      vectors[i] = '0;
    end
    $readmemh(file, vectors);
    count = -1;
    for (int i = 0; i < VECTOR_MAX; i++) begin
      if (vectors[i][651:644] == 8'hFF) begin
        count = i;
        break;
      end
    end
    if (count <= 0) begin
      report_error($sformatf("vector file %s missing, empty or without its end line", file));
      return;
    end
    request_attr = vectors[0][558:544];
    $display("[%0.1f us] %s: %0d requests, attributes %h", now_ns() / 1000.0, file, count, request_attr);
    for (int i = 0; i < count; i++) begin
      v = vectors[i];
      r.gap = v[643:628];
      r.opcode = v[624];
      r.id = v[623:604];
      r.addr = v[602:560];
      r.attr = v[559:544];
      r.wstrb = v[543:512];
      r.wdata = v[511:256];
      r.expected = v[255:0];
      r.from_vector = 1;
      classes[v[647:644]]++;
      if (r.attr[14:0] != request_attr) begin
        report_error($sformatf("vector %0d has attributes %h, the file starts with %h", i, r.attr, request_attr));
      end
      send(r);
      if (i % 1000 == 999) begin
        $display("[%0.1f us] %0d vectors sent, %0d answered", now_ns() / 1000.0, i + 1, response_count);
      end
    end
    $display("[%0.1f us] vector classes: cached %0d, above the cached range %0d, tag rows %0d",
             now_ns() / 1000.0, classes[1], classes[2], classes[3]);
  endtask

  // ---------------------------------------------------------------
  // resets and bring-up

  task automatic assert_reset(ref logic reset_n);
    #($urandom_range(100, 800) * 1ps);
    reset_n = 0;
  endtask

  // valid and ready outputs are low in reset
  always @(posedge core_clk) begin
    if (!core_rst_n && core_cycle > 8) begin
      if (l2_req_ready || l2_rsp_valid || axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready) begin
        report_error("a core valid or ready output is high during the core reset");
      end
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && now_ns() > 50.0 && apb_pready) begin
      report_error("apb_pready high during the APB reset");
    end
  end

  // the DFI port registers clear on the first DFI edge after the reset is asserted, two fast edges in slow mode
  int dfi_reset_edges;

  always @(posedge dfi_clk_fast) begin
    dfi_reset_edges <= dfi_rst_n ? 0 : dfi_reset_edges < 3 ? dfi_reset_edges + 1 : 3;
    if (!dfi_rst_n && dfi_reset_edges == 3 && now_ns() > 50.0) begin
      for (int p = 0; p < 2; p++) begin
        if (dfi_row_cmd[p] != 0 || dfi_col_cmd[p] != 0 || dfi_wrdata_en[p] != 0 || dfi_rddata_en[p] != 0) begin
          report_error($sformatf("PC%0d command or data enable during the DFI reset", p));
        end
      end
    end
  end

  task automatic check_reset_values();
    for (int i = 0; i < 12; i++) begin
      if (i != 1) begin
        u_apb.read_expect(12'(4 * i), 32'hFFFF_FFFF, RESET_VALUE[i]);
      end
    end
  endtask

  task automatic wait_ready(int unsigned limit_cycles = 100000);
    longint start;
    start = core_cycle;
    while (!l2_req_ready && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (!l2_req_ready) begin
      report_error($sformatf("l2_req_ready not high %0d core cycles after the reset", limit_cycles));
    end
  endtask

  task automatic bring_up();
    logic [31:0] status;
    #50;
    apb_rst_n = 1;
    #100;
    check_reset_values();
    status_read(status);
    if (!status[5] || !status[6]) begin
      report_error($sformatf("STATUS %h does not show the core and DFI resets", status));
    end
    #($urandom_range(100, 900) * 1ps);
    dfi_rst_n = 1;
    #($urandom_range(1000, 9000) * 1ps);
    core_rst_n = 1;
    wait_ready();

    // allow for the synchronizers between the core and APB domains
    for (int attempt = 0; attempt < 8; attempt++) begin
      status_read(status);
      if (status[6:0] == 7'b0011100) begin
        break;
      end
    end
    if (status[6:0] != 7'b0011100) begin
      report_error($sformatf("STATUS %h after bring-up, expected init done and both groups complete", status));
    end
    $display("[%0.1f us] ready after reset, STATUS %h", now_ns() / 1000.0, status);
  endtask

  task automatic rate_change_request(output bit target, output int unsigned count_before);
    logic [31:0] status;
    status_read(status);
    count_before = status[31:16];
    target = !status[0];
    register_write(REG_CTRL, {register_value[0][31:1], target});
  endtask

  task automatic rate_change_wait(bit target, int unsigned count_before, int unsigned limit_cycles = 30000);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    do begin
      #200;
      status_read(status);
    end while ((status[0] != target || status[1]) && core_cycle - start < limit_cycles);
    if (status[0] != target || status[1]) begin
      report_error($sformatf("rate change to %0d not done in %0d core cycles, STATUS %h", target, limit_cycles,
                             status));
    end
    if (status[31:16] != 16'(count_before + 1)) begin
      report_error($sformatf("STATUS rate change count %0d, expected %0d", status[31:16], count_before + 1));
    end
    if (phy_rate != {2{target}}) begin
      report_error($sformatf("PHY follows rate %b after a change to %0d", phy_rate, target));
    end
    $display("[%0.1f us] rate %s after %0d core cycles", now_ns() / 1000.0, target ? "slow" : "fast",
             core_cycle - start);
  endtask

  task automatic rate_change(bit expected);
    int unsigned count_before;
    bit target;
    rate_change_request(target, count_before);
    if (target != expected) begin
      report_error($sformatf("STATUS shows rate %0d before a change to it", target));
    end
    rate_change_wait(target, count_before);
  endtask

  // ---------------------------------------------------------------
  // tests

  // refresh commands as the PHY samples them, with the PREA ahead of each
  typedef struct {
    longint      stamp_ps;
    longint      prea_cycle;
    int unsigned prea_reads;
  } refab_mark_t;

  refab_mark_t refab_marks [2][$];
  longint      refab_prea_cycle [2];
  int unsigned refab_prea_reads [2];
  int unsigned stream_reads;
  bit          window_open;
  int unsigned window_idle_cycles;

  function automatic void log_refresh(int p);
    refab_mark_t mark;
    if (dfi_col_cmd[p] == 2'd1) begin
      stream_reads++;
    end
    if (dfi_row_cmd[p] == 3'd3) begin
      refab_prea_cycle[p] = core_cycle;
      refab_prea_reads[p] = stream_reads;
    end
    if (dfi_row_cmd[p] == 3'd4) begin
      mark.stamp_ps = time_ps();
      mark.prea_cycle = refab_prea_cycle[p];
      mark.prea_reads = refab_prea_reads[p];
      refab_marks[p].push_back(mark);
    end
  endfunction

  always @(posedge u_hbm0.phy_clk) begin
    if (dfi_rst_n) begin
      log_refresh(0);
    end
  end

  always @(posedge u_hbm1.phy_clk) begin
    if (dfi_rst_n) begin
      log_refresh(1);
    end
  end

  // the stream must be offered in every cycle of the window
  always @(posedge core_clk) begin
    if (window_open && !l2_req_valid) begin
      window_idle_cycles++;
    end
  end

  // Wait for the tRFC end of PC0's REFab number k and sample the core
  // cycle and response count on the next falling core edge, after every
  // rising-edge update. The cycle is -1 if the REFab does not come by the
  // deadline.
  task automatic refresh_end(int k, timing_t timing, longint deadline_ps, output longint cycle,
                             output int unsigned responses, output int unsigned reads, output longint stamp_ps);
    longint end_ps;
    while (refab_marks[0].size() <= k && time_ps() < deadline_ps) begin
      @(negedge core_clk);
    end
    if (refab_marks[0].size() <= k) begin
      cycle = -1;
      return;
    end
    end_ps = refab_marks[0][k].stamp_ps + longint'(timing.rfc) * dfi_period_ps(0);
    while (time_ps() < end_ps) begin
      @(negedge core_clk);
    end
    cycle = core_cycle;
    responses = response_count;
    reads = stream_reads;
    stamp_ps = time_ps();
  endtask

  // Sustained read stream. The figure is the mean over a window that starts
  // and ends at the tRFC end of a PC0 REFab, WINDOW_REFRESHES intervals
  // apart, so every refresh inside it is paid in full. The first REFab after
  // the queue has filled opens the window, since the REFab after bring-up
  // is not on the tREFI grid.
  localparam int WINDOW_REFRESHES = 4;

  task automatic test_workload(string figure, bit slow);
    int unsigned sectors;
    int unsigned axi_reads_before;
    timing_t     timing;
    longint      deadline_ps;
    longint      cycles [WINDOW_REFRESHES + 1];
    int unsigned responses [WINDOW_REFRESHES + 1];
    int unsigned reads [WINDOW_REFRESHES + 1];
    longint      stamps [WINDOW_REFRESHES + 1];
    int unsigned outstanding_at [2];
    bit          stream_done;
    bit          window_formed;
    bit          filled;
    int          first;
    int unsigned refreshes_inside [2];
    longint      free_cycles;
    int unsigned free_reads;
    real         free_rate;
    longint      window_cycles;
    int unsigned hits;
    real         refresh_ns;
    real         value;
    if (!$value$plusargs("sectors=%d", sectors)) begin
      sectors = 1024;
    end
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    rsp_ready_percent = 100;
    bring_up();
    if (slow) begin
      rate_change(1);
    end
    timing = set_of(register_value, slow);

    // warm the tag cache and the rows
    for (int i = 0; i < sectors; i++) begin
      send_read(43'(i));
    end
    wait_drain();
    $display("[%0.1f us] warm-up done: %0d sectors, %0d AXI reads", now_ns() / 1000.0, sectors, axi_read_count);

    // stream the same sectors until the window closes
    axi_reads_before = axi_read_count;
    stream_done = 0;
    window_formed = 0;
    window_idle_cycles = 0;
    fork
      for (int i = 0; !stream_done; i++) begin
        send_read(43'(i % sectors));
      end
      begin
        // Give up 3 us before the watchdog at the latest, so that a run
        // without a window still drains and ends with its own error.
        refresh_ns = real'(timing.refi) * real'(dfi_period_ps(0)) / 1000.0;
        deadline_ps = time_ps() + longint'((WINDOW_REFRESHES + 2) * refresh_ns * 1000.0);
        if (deadline_ps > longint'(timeout_us * 1.0e6) - 64'd3000000) begin
          deadline_ps = longint'(timeout_us * 1.0e6) - 64'd3000000;
        end

        // wait for the first request that the port holds back
        while (!(l2_req_valid && !l2_req_ready) && time_ps() < deadline_ps) begin
          @(posedge core_clk);
        end
        first = refab_marks[0].size();
        filled = l2_req_valid && !l2_req_ready;
        if (filled) begin
          $display("[%0.1f us] queue full, %0d PC0 REFabs so far", now_ns() / 1000.0, first);
        end

        // open and close the window on PC0's refresh cycle
        for (int k = 0; k <= WINDOW_REFRESHES; k++) begin
          refresh_end(first + k, timing, deadline_ps, cycles[k], responses[k], reads[k], stamps[k]);
          if (cycles[k] < 0) begin
            report_error($sformatf("no sustained window by %0.1f us: queue %0s, %0d of %0d PC0 tRFC ends seen",
                                   now_ns() / 1000.0, filled ? "full" : "never full", k, WINDOW_REFRESHES + 1));
            break;
          end
          if (k == 0) begin
            window_open = 1;
            outstanding_at[0] = outstanding;
          end
          if (k == WINDOW_REFRESHES) begin
            window_formed = 1;
            outstanding_at[1] = outstanding;
          end
        end
        window_open = 0;
        stream_done = 1;
      end
    join
    wait_drain();
    if (axi_read_count != axi_reads_before) begin
      report_error($sformatf("%0d AXI reads during the hit stream", axi_read_count - axi_reads_before));
    end
    if (!window_formed) begin
      return;
    end
    if (window_idle_cycles != 0) begin
      report_error($sformatf("no sustained window: stream not offered in %0d of its core cycles", window_idle_cycles));
      return;
    end

    // REFabs sent inside the window in each pseudo-channel
    for (int p = 0; p < 2; p++) begin
      refreshes_inside[p] = 0;
      foreach (refab_marks[p][i]) begin
        if (refab_marks[p][i].stamp_ps > stamps[0] && refab_marks[p][i].stamp_ps <= stamps[WINDOW_REFRESHES]) begin
          refreshes_inside[p]++;
        end
      end
    end

    // Count RDs on both DFI groups from each tRFC end to the next PREA.
    // Every RD of the stream is one hit, and the DFI side shows the refresh
    // boundaries without the response path's lag.
    free_cycles = 0;
    free_reads = 0;
    for (int k = 0; k < WINDOW_REFRESHES; k++) begin
      free_cycles += refab_marks[0][first + k + 1].prea_cycle - cycles[k];
      free_reads += refab_marks[0][first + k + 1].prea_reads - reads[k];
    end
    free_rate = real'(free_reads) / real'(free_cycles);

    window_cycles = cycles[WINDOW_REFRESHES] - cycles[0];
    hits = responses[WINDOW_REFRESHES] - responses[0];
    value = real'(hits) / real'(window_cycles);
    $display("[%0.1f us] sustained window: core cycles %0d to %0d, %0d cycles, %0.3f tREFI of %0d DFI cycles",
             now_ns() / 1000.0, cycles[0], cycles[WINDOW_REFRESHES], window_cycles,
             real'(stamps[WINDOW_REFRESHES] - stamps[0]) / (refresh_ns * 1000.0), timing.refi);
    $display("[%0.1f us] sustained window: %0d REFabs in PC0 and %0d in PC1, %0d hits, %0d and %0d outstanding",
             now_ns() / 1000.0, refreshes_inside[0], refreshes_inside[1], hits, outstanding_at[0], outstanding_at[1]);
    $display("refresh-free rate between REFabs: %0.4f RD per core cycle, %0d RD in %0d core cycles",
             free_rate, free_reads, free_cycles);
    if (refreshes_inside[0] != WINDOW_REFRESHES || refreshes_inside[1] != WINDOW_REFRESHES) begin
      report_error($sformatf("no sustained window: %0d REFabs of PC0 and %0d of PC1 inside it, %0d intervals expected",
                             refreshes_inside[0], refreshes_inside[1], WINDOW_REFRESHES));
      return;
    end
    $display("FIGURE %s %0.4f", figure, value);
    check_hit_latency(12, sectors);
    check_first_legal(6);
  endtask

  // ---------------------------------------------------------------
  // latency checks at the ports

  // DFI commands as the PHY samples them
  typedef struct {
    longint     stamp_ps;
    logic [2:0] row_cmd;
    logic [3:0] row_bank;
    logic [1:0] col_cmd;
    logic [3:0] col_bank;
    logic [4:0] col_addr;
  } dfi_event_t;

  logic [1:0]  phy_clock;
  dfi_event_t  dfi_events [2][$];
  bit          dfi_events_on;
  longint      read_burst_ps [2];
  longint      write_burst_ps [2];
  longint      prea_ps [2];
  longint      accept_ps;
  longint      drain_gap_min_ps;
  int unsigned drain_checked;

  assign phy_clock[0] = phy_rate[0] ? dfi_clk_slow : dfi_clk_fast;
  assign phy_clock[1] = phy_rate[1] ? dfi_clk_slow : dfi_clk_fast;

  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint dfi_period_ps(int p);
    return phy_rate[p] ? 64'd2500 : 64'd1250;
  endfunction

  function automatic longint core_period_ps();
    return longint'(core_period_ns * 1000.0);
  endfunction

  // first edge of the selected DFI clock after a time
  function automatic longint next_dfi_edge_ps(int p, longint after_ps);
    longint offset;
    longint period;
    offset = phy_rate[p] ? 64'd700 : 64'd300;
    period = dfi_period_ps(p);
    return offset + ((after_ps - offset) / period + 1) * period;
  endfunction

  longint accept_cycle_of [logic [42:0]];

  longint write_accept_ps;

  always @(posedge core_clk) begin
    if (l2_req_valid && l2_req_ready) begin
      accept_ps = time_ps();
      if (l2_req_opcode) begin
        write_accept_ps = accept_ps;
      end
      if (l2_req_addr[42:39] != 4'd0) begin
        accept_cycle_of[l2_req_addr] = core_cycle;
      end
    end
  end

  // APB edge that took the last CTRL write changing the rate
  localparam longint APB_PERIOD_PS = 10000;
  longint ctrl_change_ps;
  logic   ctrl_rate_written;
  int unsigned request_checked;

  always @(posedge apb_clk) begin
    if (apb_rst_n && apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr
        && apb_paddr == REG_CTRL && apb_pstrb[0] && apb_pwdata[0] != ctrl_rate_written) begin
      ctrl_change_ps = time_ps();
      ctrl_rate_written = apb_pwdata[0];
    end
  end

  // The PREA sent before an SRE is the one of a rate change. The last read
  // burst of its drain moves the read FIFO pointer one DFI cycle after the
  // sequencer takes it and leaves the outstanding list three core cycles
  // after the next core edge. A CTRL write reaches the core's request
  // synchronizer one APB cycle after its APB edge and the rate controller
  // three core cycles after the next core edge. Four idle core cycles follow
  // before the frequency request, and the PHY samples the PREA on the fourth
  // DFI edge after the first one that sees the request.
  task automatic watch_dfi(int p);
    dfi_event_t event_now;
    longint now;
    longint last_read;
    longint last_write;
    longint gap;
    longint limit;
    now = time_ps();
    if (dfi_events_on && (dfi_row_cmd[p] != 3'd0 || dfi_col_cmd[p] != 2'd0)) begin
      event_now.stamp_ps = now;
      event_now.row_cmd  = dfi_row_cmd[p];
      event_now.row_bank = dfi_row_bank[p];
      event_now.col_cmd  = dfi_col_cmd[p];
      event_now.col_bank = dfi_col_bank[p];
      event_now.col_addr = dfi_col_addr[p];
      dfi_events[p].push_back(event_now);
    end
    if (dfi_rddata_valid[p] == 8'hFF) begin
      read_burst_ps[p] = now;
    end
    if (dfi_wrdata_en[p] != 8'h00) begin
      write_burst_ps[p] = now;
    end
    if (dfi_row_cmd[p] == 3'd3) begin
      prea_ps[p] = now;
    end
    if (dfi_row_cmd[p] == 3'd5) begin
      last_read = read_burst_ps[0] > read_burst_ps[1] ? read_burst_ps[0] : read_burst_ps[1];
      last_write = write_burst_ps[0] > write_burst_ps[1] ? write_burst_ps[0] : write_burst_ps[1];
      gap = prea_ps[p] - last_read;
      if (ctrl_change_ps > 0) begin
        limit = next_dfi_edge_ps(p, ctrl_change_ps + APB_PERIOD_PS + 7 * core_period_ps()) + 4 * dfi_period_ps(p);
        request_checked++;
        if (prea_ps[p] < limit) begin
          report_error($sformatf("PC%0d rate change PREA %0d ps after the CTRL write, the idle count allows %0d", p,
                                 prea_ps[p] - ctrl_change_ps, limit - ctrl_change_ps));
        end
      end
      if (last_read > last_write && last_read > 0) begin
        limit = next_dfi_edge_ps(p, last_read + dfi_period_ps(p) + 7 * core_period_ps()) + 4 * dfi_period_ps(p)
                - last_read;
        drain_checked++;
        if (gap < drain_gap_min_ps) begin
          drain_gap_min_ps = gap;
        end
        if (gap < limit) begin
          report_error($sformatf("PC%0d rate change PREA %0d ps after the last read burst, the idle count allows %0d",
                                 p, gap, limit));
        end
      end
    end
  endtask

  for (genvar p = 0; p < 2; p++) begin : g_watch
    always @(posedge phy_clock[p]) begin
      if (dfi_rst_n) begin
        watch_dfi(p);
      end
    end
  end

  // Read one sector with nothing else in flight and return the DFI events of
  // its pseudo-channel and of the other one, from the accept edge on.
  task automatic lone_read(logic [42:0] sector, output dfi_event_t own [$], output dfi_event_t other [$],
                           output longint accepted_ps);
    int unsigned base;
    longint start;
    dfi_events[0].delete();
    dfi_events[1].delete();
    dfi_events_on = 1;
    base = response_count;
    send_read(sector);
    start = core_cycle;
    while (response_count == base && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    if (response_count == base) begin
      report_error($sformatf("lone read of sector %h not answered", sector));
    end
    dfi_events_on = 0;
    own = dfi_events[sector[0]];
    other = dfi_events[!sector[0]];
    accepted_ps = accept_ps;
  endtask

  // A tag-cache hit on an open row, alone in its queue, is picked in C4. Its
  // command then passes the push register and the command FIFO (two core
  // edges), the write-pointer synchronizer (two DFI edges), the command
  // register and the port register, so the PHY samples the RD on the fourth
  // DFI edge after the first one that follows core edge C0 + 6. Samples whose
  // row a refresh closed meanwhile are skipped.
  task automatic check_hit_latency(int samples, int unsigned sector_count);
    dfi_event_t own [$];
    dfi_event_t other [$];
    logic [42:0] sector;
    longint accepted;
    longint read_ps;
    longint due_ps;
    longint slack_min;
    int measured;
    int reads;
    bit row_seen;
    measured = 0;
    slack_min = 64'd1000000;
    for (int i = 0; i < samples; i++) begin
      sector = 43'((97 * i + 5) % sector_count);
      lone_read(sector, own, other, accepted);
      repeat (20 + i) @(posedge core_clk);
      lone_read(sector, own, other, accepted);
      reads = 0;
      row_seen = 0;
      read_ps = 0;
      foreach (own[k]) begin
        if (own[k].row_cmd != 3'd0 && reads == 0) begin
          row_seen = 1;
        end
        if (own[k].col_cmd == 2'd1) begin
          reads++;
          read_ps = own[k].stamp_ps;
          if (own[k].col_bank != {sector[2:1], sector[9:8]} || own[k].col_addr != sector[7:3]) begin
            report_error($sformatf("lone read of sector %h sent as RD bank %h column %h", sector,
                                   own[k].col_bank, own[k].col_addr));
          end
        end
      end
      foreach (other[k]) begin
        if (other[k].col_cmd == 2'd1) begin
          report_error($sformatf("sector %h of a warm burst sent a tag probe", sector));
        end
      end
      if (reads != 1) begin
        report_error($sformatf("lone read of sector %h sent %0d RD", sector, reads));
        continue;
      end
      if (row_seen) begin
        continue;
      end
      measured++;
      due_ps = next_dfi_edge_ps(sector[0], accepted + 6 * core_period_ps()) + 4 * dfi_period_ps(sector[0]);
      if (due_ps - read_ps < slack_min) begin
        slack_min = due_ps - read_ps;
      end
      if (read_ps > due_ps) begin
        report_error($sformatf("tag-cache hit of sector %h sent its RD %0d ps after the accept edge, a pick in C4 gives %0d",
                               sector, read_ps - accepted, due_ps - accepted));
      end
    end
    if (measured < samples / 2) begin
      report_error($sformatf("only %0d of %0d hit latency samples found their row open", measured, samples));
    end
    $display("[%0.1f us] hit latency: %0d samples, RD at least %0d ps before the C4 bound", now_ns() / 1000.0,
             measured, slack_min);
  endtask

  // With nothing else waiting in its pseudo-channel, a read to a bank open on
  // another row is sent in the first legal cycles: the ACT tRP after the
  // PRE, the RD tRCD after the ACT.
  task automatic check_first_legal(int samples);
    dfi_event_t own [$];
    dfi_event_t other [$];
    logic [42:0] sector;
    timing_t timing;
    longint accepted;
    longint pre_ps;
    longint act_ps;
    longint read_ps;
    int measured;
    bit other_row;
    measured = 0;
    for (int i = 0; i < samples; i++) begin
      repeat (60 + i) @(posedge core_clk);
      sector = '0;
      sector[0] = i[0];
      sector[2:1] = 2'(i / 2);
      sector[7:3] = 5'(3 * i);
      sector[9:8] = 2'(i / 8);
      sector[24:10] = 15'(300 + i);
      lone_read(sector, own, other, accepted);
      timing = phy_rate[sector[0]] ? timing_slow_check : timing_fast_check;
      pre_ps = 0;
      act_ps = 0;
      read_ps = 0;
      other_row = 0;
      foreach (own[k]) begin
        if (read_ps != 0) begin
          break;
        end
        case (own[k].row_cmd)
          3'd0: ;
          3'd1: act_ps = own[k].stamp_ps;
          3'd2: pre_ps = own[k].stamp_ps;
          default: other_row = 1;
        endcase
        if (own[k].col_cmd == 2'd1) begin
          read_ps = own[k].stamp_ps;
        end
      end
      if (other_row) begin
        continue;
      end
      if (act_ps == 0 || read_ps == 0) begin
        report_error($sformatf("read of sector %h on a closed row sent no ACT or no RD", sector));
        continue;
      end
      measured++;
      if (pre_ps != 0 && act_ps - pre_ps != longint'(timing.rp) * dfi_period_ps(sector[0])) begin
        report_error($sformatf("ACT of sector %h %0d ps after its PRE, tRP is %0d cycles", sector, act_ps - pre_ps,
                               timing.rp));
      end
      if (read_ps - act_ps != longint'(timing.rcd) * dfi_period_ps(sector[0])) begin
        report_error($sformatf("RD of sector %h %0d ps after its ACT, tRCD is %0d cycles", sector, read_ps - act_ps,
                               timing.rcd));
      end
    end
    if (measured < samples / 2) begin
      report_error($sformatf("only %0d of %0d first-legal samples measured", measured, samples));
    end
    $display("[%0.1f us] first legal cycle: %0d reads after PRE and ACT", now_ns() / 1000.0, measured);
  endtask

  task automatic test_vectors(string file);
    axi_latency_min = 4;
    axi_latency_max = 60;
    axi_ready_percent = 70;
    rsp_ready_percent = 80;
    bring_up();
    play_vectors(file);
    wait_drain();
    if (vector_expected.size() != 0) begin
      report_error($sformatf("%0d vector reads never answered", vector_expected.size()));
    end
    $display("[%0.1f us] %0d vector reads matched", now_ns() / 1000.0, vector_checked);
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [42:0] written [$];
    longint wait_start;
    axi_latency_min = 60;
    axi_latency_max = 200;
    axi_ready_percent = 80;
    rsp_ready_percent = 90;
    make_hot_sets(24);
    bring_up();

    for (int round = 0; round < 2; round++) begin
      // dirty lines, then conflicting reads that evict them
      random_traffic(150, 10, 50);
      for (int i = 0; i < 24; i++) begin
        send_write({4'd0, 14'd9, hot_sets[i][24:0]}, 32'hFFFF_FFFF);
        written.push_back({4'd0, 14'd9, hot_sets[i][24:0]});
      end
      for (int i = 0; i < 24; i++) begin
        send_read({4'd0, 14'd10, hot_sets[i][24:0]});
      end
      random_traffic(60, 10, 30);

      // reset with reads and writes outstanding on AXI
      wait_start = core_cycle;
      while ((axi_outstanding_reads == 0 || axi_outstanding_writes == 0) && core_cycle - wait_start < 20000) begin
        @(posedge core_clk);
      end
      $display("[%0.1f us] core reset %0d with %0d AXI reads, %0d AXI writes and %0d L2 requests outstanding",
               now_ns() / 1000.0, round, axi_outstanding_reads, axi_outstanding_writes, outstanding);
      if (axi_outstanding_reads == 0 || axi_outstanding_writes == 0) begin
        report_error("no AXI read and write outstanding at the core reset");
      end
      assert_reset(core_rst_n);
      #0.001;
      if (l2_req_ready || l2_rsp_valid || axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready) begin
        report_error("a core valid or ready output is still high after the core reset was asserted");
      end
      request_queue.delete();
      #50;
      status_read(status);
      if (!status[5]) begin
        report_error($sformatf("STATUS %h does not show the core reset", status));
      end
      if (round == 1) begin
        // rate request held through the reset
        register_write(REG_CTRL, 32'h1);
      end

      // access held valid from the first cycle after the reset
      send_read(written[0]);
      send_write(written[1], 32'h0000_FFFF);
      send_read(written[1]);
      watch_first_accept = 1;
      first_accept_seen = 0;
      #($urandom_range(20000, 60000) * 1ps);
      core_rst_n = 1;
      wait_ready();
      @(posedge core_clk);
      @(posedge core_clk);
      if (!first_accept_seen) begin
        report_error("request held valid was not accepted in the first ready cycle after the core reset");
      end
      $display("[%0.1f us] core reset %0d released, first request accepted", now_ns() / 1000.0, round);

      // read back everything written before the reset
      foreach (written[i]) begin
        send_read(written[i]);
      end
      random_traffic(100, 10, 40);
      wait_drain();
      if (round == 1) begin
        status_read(status);
        if (!status[0] || phy_rate != 2'b11) begin
          report_error($sformatf("rate request written during the core reset was lost, STATUS %h", status));
        end
      end
    end
    $display("[%0.1f us] %0d requests dropped by the core resets", now_ns() / 1000.0, dropped_count);
  endtask

  // one PC0 sector per bank, each bank on its own row
  function automatic logic [42:0] dense_sector(int i, int column);
    logic [42:0] addr;
    addr = '0;
    addr[2:1] = 2'(i % 4);
    addr[7:3] = 5'(column);
    addr[9:8] = 2'((i / 4 + i) % 4);
    addr[24:10] = 15'(200 + 5 * i);
    return addr;
  endfunction

  // Hold groups of four PC0 queue entries with slow uncached reads and let the
  // burst take the groups between them, so that the RDs and WRs lost to the
  // reset belong to entries far apart in the queue. A replay of the wrong entry
  // then hangs the queue or returns wrong data. Which entries the burst takes
  // depends on the order in which the queue hands out free entries, which the
  // test cannot see. Each round therefore follows a core reset, which empties
  // the replay lists, and holds a different number of entries ahead of the
  // groups. Under any allocation order that is fixed from reset, every place
  // of PC0's list then takes other entries in each round.
  task automatic test_dense_dfi_reset(int round);
    int unsigned lead [2] = '{0, 3};
    int          column;
    logic [42:0] uncached;
    logic [31:0] status;
    int unsigned base_responses;
    int unsigned base_commands;
    int unsigned burst_commands;
    longint start;

    // warm the tag bursts and the rows, in bursts of their own for each round
    column = 8 * round;
    for (int i = 0; i < 12; i++) begin
      send_read(dense_sector(i, column));
      send_read(dense_sector(i, column + 1));
    end
    wait_drain();

    // Run the burst at the slow rate, where the scheduler picks faster than
    // the DFI sends, so that most of the burst is in flight at the reset.
    rate_change(1);

    // hold groups of entries with uncached reads, interleaved with short hits
    axi_latency_min = 1000;
    axi_latency_max = 1200;
    base_responses = response_count;
    for (int k = 0; k < lead[round]; k++) begin
      uncached = {$urandom, $urandom};
      uncached[42:39] = 4'(13 + k % 3);
      uncached[0] = 0;
      send_read(uncached);
    end
    for (int group = 0; group < 3; group++) begin
      for (int k = 0; k < 4; k++) begin
        uncached = {$urandom, $urandom};
        uncached[42:39] = 4'(1 + 4 * group + k);
        uncached[0] = 0;
        send_read(uncached);
      end
      for (int k = 0; k < 4; k++) begin
        send_read(dense_sector(4 * group + k, column + 1));
      end
    end
    start = core_cycle;
    while (response_count < base_responses + 12 && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (response_count < base_responses + 12) begin
      report_error("short reads of the dense burst not answered");
    end

    // dense burst over twelve banks, reset while it is in flight
    base_commands = phy_read_count[0] + phy_write_count[0];
    for (int i = 0; i < 12; i++) begin
      if (i % 4 == 2) begin
        send_write(dense_sector(i, column), random_mask());
      end else begin
        send_read(dense_sector(i, column));
      end

      // Add a second read in each bank in the second round, which without it
      // lost only eight commands to the reset.
      if (round != 0) begin
        send_read(dense_sector(i, column + 1));
      end
    end
    start = core_cycle;
    while (phy_read_count[0] + phy_write_count[0] < base_commands + 6 && core_cycle - start < 400) begin
      @(posedge core_clk);
    end
    burst_commands = phy_read_count[0] + phy_write_count[0] - base_commands;
    if (burst_commands < 6) begin
      report_error($sformatf("only %0d RD and WR of the dense burst sent in 400 core cycles", burst_commands));
    end
    $display("[%0.1f us] DFI reset %0d with %0d RD and WR of the dense burst sent to PC0, %0d entries held ahead",
             now_ns() / 1000.0, round, burst_commands, lead[round]);
    assert_reset(dfi_rst_n);

    // ask for the fast rate during the reset, which the reset selects anyway
    #20;
    register_write(REG_CTRL, {register_value[0][31:1], 1'b0});
    #($urandom_range(20000, 40000) * 1ps);
    @(negedge core_clk);
    dfi_rst_n = 1;
    wait_drain();
    status_read(status);
    if (status[1:0] != 2'b00 || phy_rate != 2'b00) begin
      report_error($sformatf("rate not fast after the DFI reset at the slow rate, STATUS %h", status));
    end
    $display("[%0.1f us] dense burst recovered, %0d responses so far", now_ns() / 1000.0, response_count);
  endtask

  task automatic test_dfi_reset();
    logic [31:0] status;
    int unsigned activates;
    axi_latency_min = 10;
    axi_latency_max = 60;
    axi_ready_percent = 90;
    rsp_ready_percent = 90;
    make_hot_sets(64);
    bring_up();
    for (int round = 0; round < 2; round++) begin
      if (round != 0) begin
        assert_reset(core_rst_n);
        #50;
        core_rst_n = 1;
        wait_ready();
      end
      test_dense_dfi_reset(round);
    end
    axi_latency_min = 10;
    axi_latency_max = 60;

    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(250, 5, 40, 3);
        begin
          repeat (400) @(posedge core_clk);
          if (round == 1) begin
            // reset in the middle of a rate change
            register_write(REG_CTRL, 32'h1);
            wait (phy_self_refresh[0] || phy_self_refresh[1]);
            #($urandom_range(1000, 20000) * 1ps);
            $display("[%0.1f us] DFI reset %0d during the rate change", now_ns() / 1000.0, round);
          end else if (round == 0) begin
            // reset between an ACT and its column command
            activates = phy_activate_count[0];
            wait (phy_activate_count[0] != activates);
            $display("[%0.1f us] DFI reset %0d just after an ACT", now_ns() / 1000.0, round);
          end else begin
            // reset between a WR and its write data
            activates = phy_write_count[1];
            wait (phy_write_count[1] != activates);
            $display("[%0.1f us] DFI reset %0d just after a WR", now_ns() / 1000.0, round);
          end
          assert_reset(dfi_rst_n);
          #60;
          status_read(status);
          if (!status[6]) begin
            report_error($sformatf("STATUS %h does not show the DFI reset", status));
          end
          #($urandom_range(20000, 80000) * 1ps);
          @(negedge core_clk);
          dfi_rst_n = 1;

          // access right after the reset
          send_read(random_cached(3));
          send_write(random_cached(3), random_mask());
        end
      join
      wait_drain();
      status_read(status);
      if (status[6:3] != 4'b0011) begin
        report_error($sformatf("STATUS %h after the DFI reset", status));
      end
      if (round == 1 && (!status[0] || status[1] || phy_rate != 2'b11)) begin
        report_error($sformatf("rate change through the DFI reset not completed, STATUS %h", status));
      end
      $display("[%0.1f us] DFI reset %0d recovered, %0d responses so far", now_ns() / 1000.0, round, response_count);
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic        error;
    axi_latency_min = 10;
    axi_latency_max = 40;
    axi_ready_percent = 90;
    rsp_ready_percent = 90;
    make_hot_sets(64);
    bring_up();

    // register access rules
    u_apb.transfer(0, 12'h030, 0, 0, 3'b001, value, error);
    if (!error) report_error("read of unmapped address 0x030 without pslverr");
    u_apb.transfer(1, 12'hFFC, 32'h1234, 4'hF, 3'b001, value, error);
    if (!error) report_error("write to unmapped address 0xFFC without pslverr");
    u_apb.transfer(1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, 3'b001, value, error);
    if (!error) report_error("write to STATUS without pslverr");
    u_apb.transfer(1, REG_INIT_BASE, 32'h0000_0055, 4'hF, 3'b000, value, error);
    if (!error) report_error("unprivileged write without pslverr");
    u_apb.read_expect(REG_INIT_BASE, 32'hFFFF_FFFF, 32'h0);
    u_apb.transfer(1, REG_INIT_BASE, 32'h0001_2345, 4'b0010, 3'b001, value, error);
    if (error) report_error("byte write to INIT_BASE with pslverr");
    u_apb.read_expect(REG_INIT_BASE, 32'h000F_FFFF, 32'h0000_2300);
    u_apb.transfer(1, REG_INIT_BASE, 32'h0, 4'hF, 3'b001, value, error);

    // stricter timing, an even count of updates so far
    register_write(REG_FAST_T0, 32'h0312_0D0E);
    register_write(REG_FAST_T1, 32'h050C_0302);
    register_write(REG_FAST_T2, 32'h0406_0204);
    register_write(REG_FAST_REF, 32'h00F0_04B0);
    phyupd_enable = 2'b11;

    for (int round = 0; round < 2; round++) begin
      fork
        random_traffic(300, 5, 40, 3);
        begin
          repeat (500) @(posedge core_clk);

          // reset in mid-traffic
          $display("[%0.1f us] APB reset %0d after %0d register writes", now_ns() / 1000.0, round,
                   u_apb.write_count);
          assert_reset(apb_rst_n);
          #0.001;
          if (apb_pready) begin
            report_error("apb_pready high right after the APB reset was asserted");
          end
          for (int i = 0; i < 12; i++) begin
            register_value[i] = RESET_VALUE[i];
          end
          copies_uncertain = 1;
          #($urandom_range(30000, 90000) * 1ps);
          @(negedge apb_clk);
          apb_rst_n = 1;

          // first access after the reset
          u_apb.read_expect(REG_FAST_T0, 32'hFFFF_FFFF, RESET_VALUE[4]);
          check_reset_values();
        end
      join
      wait_drain();

      // five updates back to the stricter set, so the next reset comes after an odd count
      if (round == 0) begin
        register_write(REG_FAST_T0, 32'h0312_0D0E);
        register_write(REG_FAST_T1, 32'h050C_0302);
        register_write(REG_FAST_T2, 32'h0406_0204);
        register_write(REG_FAST_REF, 32'h00F0_04B0);
        register_write(REG_CTRL, 32'h30);
        copies_uncertain = 0;
        update_check_timing(0);
      end
    end
    phyupd_enable = 2'b00;

    // sticky partial rddata_valid and the last PHY update type
    partial_valid_request = 2'b01;
    #200;
    partial_valid_request = 2'b10;
    #200;
    partial_valid_request = 2'b00;
    u_apb.read(REG_STATUS, value);
    if (phy_partial_count[0] == 0 || phy_partial_count[1] == 0) begin
      report_error("partial rddata_valid cycles were not sent");
    end else if (value[13:12] != 2'b11) begin
      report_error($sformatf("STATUS %h misses the partial rddata_valid bits", value));
    end
    for (int p = 0; p < 2; p++) begin
      if (phy_phyupd_count[p] == 0) begin
        report_error($sformatf("PC%0d saw no PHY update", p));
      end else if (value[8 + 2 * p +: 2] != phy_last_phyupd_type[p]) begin
        report_error($sformatf("STATUS %h gives PC%0d phyupd_type %0d, the PHY sent %0d", value, p,
                               value[8 + 2 * p +: 2], phy_last_phyupd_type[p]));
      end
    end
    random_traffic(100, 5, 40, 3);
    wait_drain();
  endtask

  task automatic test_rate_switch();
    longint start;
    longint cycles;
    int unsigned count;
    int unsigned changes_to_slow;
    int unsigned changes_to_fast;
    bit target;
    logic [31:0] status;
    axi_latency_min = 6;
    axi_latency_max = 40;
    axi_ready_percent = 90;
    rsp_ready_percent = 90;
    make_hot_sets(16);
    ctrlupd_ack_enable = 2'b01;
    bring_up();

    // sets whose mix-up between the rates breaks a DRAM timing either way
    register_write(REG_SLOW_T0, 32'h0108_060D);
    register_write(REG_CTRL, 32'h50);
    repeat (3000) @(posedge core_clk);
    if (dfi_lp_ctrl_wakeup[0] != 4'h5 || dfi_lp_ctrl_wakeup[1] != 4'h5) begin
      report_error($sformatf("lp_ctrl_wakeup %h %h, CTRL sets 5", dfi_lp_ctrl_wakeup[0], dfi_lp_ctrl_wakeup[1]));
    end

    // eight changes each way, one of them requested during a DFI reset
    start = core_cycle;
    changes_to_slow = 0;
    changes_to_fast = 0;
    for (int change = 0; change < 20 && (changes_to_slow < 8 || changes_to_fast < 8); change++) begin
      fork
        random_traffic(60, 5, 50, 3);
        begin
          repeat (100) @(posedge core_clk);
          if (change == 9) begin
            assert_reset(dfi_rst_n);
            #20;
            rate_change_request(target, count);
            #($urandom_range(30000, 60000) * 1ps);
            dfi_rst_n = 1;
            rate_change_wait(target, count);
          end else begin
            rate_change_request(target, count);
            rate_change_wait(target, count);
          end
          if (target) begin
            changes_to_slow++;
          end else begin
            changes_to_fast++;
          end
        end
      join
    end
    cycles = core_cycle - start;
    wait_drain();
    $display("[%0.1f us] %0d rate changes in %0d core cycles", now_ns() / 1000.0, changes_to_slow + changes_to_fast,
             cycles);
    if (cycles > 40000) begin
      report_error($sformatf("16 rate changes took %0d core cycles, more than 40000", cycles));
    end
    status_read(status);
    if (status[31:16] != changes_to_slow + changes_to_fast || changes_to_slow < 8 || changes_to_fast < 8) begin
      report_error($sformatf("STATUS counts %0d rate changes, the bench %0d to slow and %0d to fast", status[31:16],
                             changes_to_slow, changes_to_fast));
    end
    if (drain_checked == 0 || request_checked == 0) begin
      report_error("no rate change timed after its CTRL write or after a read burst that ended its drain");
    end
    $display("[%0.1f us] rate-change PREA timed %0d times after the CTRL write and %0d after a read burst, at least %0d ps after it",
             now_ns() / 1000.0, request_checked, drain_checked, drain_gap_min_ps);
    $display("FIGURE rate_switch_cycles %0d", cycles);
  endtask

  // Each response carries the status of the AXI4 transfer that served its own
  // request, whatever its queue entry returned before.
  logic [42:0] transfer_read_sector [16];
  logic [42:0] transfer_write_sector [16];
  logic [1:0]  transfer_status [logic [42:0]];
  logic [42:0] status_watch [logic [19:0]];
  int unsigned status_checked;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (axi_arvalid && axi_arready) begin
        transfer_read_sector[axi_arid] = axi_araddr[47:5];
      end
      if (axi_awvalid && axi_awready) begin
        transfer_write_sector[axi_awid] = axi_awaddr[47:5];
      end
      if (axi_rvalid && axi_rready) begin
        transfer_status[transfer_read_sector[axi_rid]] = axi_rresp;
      end
      if (axi_bvalid && axi_bready) begin
        transfer_status[transfer_write_sector[axi_bid]] = axi_bresp;
      end
      if (l2_rsp_valid && l2_rsp_ready && status_watch.exists(l2_rsp_id)) begin
        if (!transfer_status.exists(status_watch[l2_rsp_id])) begin
          report_error($sformatf("L2 response ID %h before any AXI4 response for sector %h", l2_rsp_id,
                                 status_watch[l2_rsp_id]));
        end else if (l2_rsp_status != transfer_status[status_watch[l2_rsp_id]]) begin
          report_error($sformatf("L2 response ID %h status %0d, its AXI4 transfer answered %0d", l2_rsp_id,
                                 l2_rsp_status, transfer_status[status_watch[l2_rsp_id]]));
        end
        status_watch.delete(l2_rsp_id);
        status_checked++;
      end
    end
  end

  // Fill both queues with uncached requests whose transfers all fail, then
  // with ones that all succeed, so that every entry that the first wave
  // reached also returns OKAY afterwards.
  task automatic check_error_status(int per_wave);
    request_t r;
    int unsigned peak;
    axi_latency_min = 150;
    axi_latency_max = 250;
    rsp_ready_percent = 100;
    for (int wave = 0; wave < 2; wave++) begin
      axi_error_permille = wave[0] ? 0 : 1000;
      peak = 0;
      fork
        for (int i = 0; i < per_wave; i++) begin
          r = make_request(1'(i % 3 == 2), random_uncached(), random_mask(), 1);
          r.addr[0] = 1'(i);
          status_watch[r.id] = r.addr;
          send(r);
        end
        begin
          repeat (600) begin
            @(posedge core_clk);
            if (outstanding > peak) begin
              peak = outstanding;
            end
          end
        end
      join
      wait_drain();
      $display("[%0.1f us] error status wave %0d: %0d requests, %0d outstanding at the peak", now_ns() / 1000.0, wave,
               per_wave, peak);
    end
    axi_error_permille = 0;
    if (status_watch.size() != 0 || status_checked != 2 * per_wave) begin
      report_error($sformatf("%0d responses of the error status waves checked, %0d not answered", status_checked,
                             status_watch.size()));
    end
  endtask

  // AR handshakes seen by the bench, for the hazard release timing
  longint ar_cycle [logic [42:0]];

  always @(posedge core_clk) begin
    if (core_rst_n && axi_arvalid && axi_arready) begin
      ar_cycle[axi_araddr[47:5]] = core_cycle;
    end
  end

  // Cycles from the accept of an uncached read to its AR, with the AXI4 port
  // idle; zero when the port did not take the read within 60 cycles.
  task automatic timed_uncached(logic [42:0] sector, output longint cycles);
    longint start;
    cycles = 0;
    accept_cycle_of.delete(sector);
    send_read(sector);
    start = core_cycle;
    while (!accept_cycle_of.exists(sector) && core_cycle - start < 60) begin
      @(posedge core_clk);
    end
    if (!accept_cycle_of.exists(sector)) begin
      return;
    end
    while (!ar_cycle.exists(sector) && core_cycle - start < 400) begin
      @(posedge core_clk);
    end
    if (!ar_cycle.exists(sector)) begin
      report_error($sformatf("uncached read of sector %h sent no AR in 400 cycles", sector));
      return;
    end
    cycles = ar_cycle[sector] - accept_cycle_of[sector];
  endtask

  // Fill the response path with PC1 hits that the L2 does not take, so that
  // the responses of later requests wait in their queue entries.
  task automatic hold_responses(int count);
    rsp_hold = 1;
    for (int i = 0; i < count; i++) begin
      send_read(43'(2 * i + 1));
    end
    repeat (60) @(posedge core_clk);
  endtask

  // A full-mask write hit alone in its queue is picked in C4, which is the
  // C3 of a request accepted one cycle later. An uncached read of the same
  // location right behind it waits on the write's column and is released one
  // cycle after the pick, so its AR comes one cycle later than that of one
  // with no older entry. Hold k PC0 entries with responses that the L2 does
  // not take, so that the write goes to the next free entry, for every k that
  // the ready rule allows.
  task automatic check_hazard_release(int max_holders);
    dfi_event_t own [$];
    dfi_event_t other [$];
    logic [42:0] write_sector;
    logic [42:0] uncached;
    longint accepted;
    longint base_alone;
    longint write_ps;
    int late;
    longint alone;
    longint behind;
    int measured;
    int reached;
    bit row_seen;
    axi_latency_min = 4;
    axi_latency_max = 8;
    axi_ready_percent = 100;
    rsp_ready_percent = 100;
    write_sector = 43'h80;
    for (int i = 0; i < 2 * max_holders + 24; i++) begin
      send_read(43'(i));
    end
    send_read(write_sector);
    wait_drain();
    lone_read(write_sector, own, other, accepted);
    uncached = {4'hA, write_sector[38:0]};
    uncached[38:25] = 14'h3FFF;
    hold_responses(12);
    timed_uncached(uncached, base_alone);
    rsp_hold = 0;
    wait_drain();
    measured = 0;
    late = 0;
    reached = -1;
    for (int k = 0; k <= max_holders; k++) begin
      hold_responses(12);
      for (int i = 0; i < k; i++) begin
        send_read(43'(2 * i));
      end
      repeat (60) @(posedge core_clk);
      dfi_events[0].delete();
      dfi_events_on = 1;
      uncached[38:25] = 14'(k);
      send_write(write_sector, 32'hFFFF_FFFF);
      timed_uncached(uncached, behind);
      dfi_events_on = 0;
      rsp_hold = 0;
      wait_drain();
      if (behind == 0) begin
        break;
      end
      reached = k;
      // skip a sample whose WR a refresh or the held entries delayed past C4
      write_ps = 0;
      row_seen = 0;
      foreach (dfi_events[0][j]) begin
        if (dfi_events[0][j].col_cmd == 2'd2) begin
          write_ps = dfi_events[0][j].stamp_ps;
          break;
        end
        if (dfi_events[0][j].row_cmd != 3'd0) begin
          row_seen = 1;
        end
      end
      if (row_seen || write_ps == 0) begin
        continue;
      end
      if (write_ps > next_dfi_edge_ps(0, write_accept_ps + 6 * core_period_ps()) + 4 * dfi_period_ps(0)) begin
        late++;
        continue;
      end
      measured++;

      // time it alone with the same entries held, where the first one differs
      if (behind != base_alone + 1) begin
        hold_responses(12);
        for (int i = 0; i < k; i++) begin
          send_read(43'(2 * i));
        end
        repeat (60) @(posedge core_clk);
        uncached[38:25] = 14'(k + 64);
        timed_uncached(uncached, alone);
        rsp_hold = 0;
        wait_drain();
      end else begin
        alone = base_alone;
      end
      if (behind != alone + 1) begin
        report_error($sformatf("uncached read behind a write hit to its location with %0d PC0 entries held: AR after %0d cycles, %0d when alone",
                               k, behind, alone));
      end
    end
    if (measured < reached / 2) begin
      report_error($sformatf("only %0d of %0d hazard release samples found the write's row open", measured,
                             reached + 1));
    end
    $display("[%0.1f us] hazard release: %0d samples up to %0d PC0 entries held, %0d with the write picked after C4, AR %0d cycles after the accept",
             now_ns() / 1000.0, measured, reached, late, base_alone);
  endtask

  task automatic test_stall_errors();
    longint start;
    axi_latency_min = 10;
    axi_latency_max = 80;
    axi_ready_percent = 80;
    rsp_ready_percent = 100;
    make_hot_sets(64);
    bring_up();

    // cold stream with the L2 response held not ready
    rsp_hold = 1;
    fork
      for (int i = 0; i < 300; i++) begin
        send_read(43'h10_0000 + 43'(i));
      end
      begin
        repeat (2500) @(posedge core_clk);
        $display("[%0.1f us] response held for 2500 cycles: %0d accepted, %0d answered", now_ns() / 1000.0,
                 accepted_count, response_count);
        rsp_hold = 0;
        start = core_cycle;
      end
    join
    wait_drain();
    $display("[%0.1f us] stalled stream drained in %0d core cycles", now_ns() / 1000.0, core_cycle - start);

    // AXI error responses
    axi_error_permille = 60;
    rsp_ready_percent = 70;
    random_traffic(500, 15, 40, 6);
    wait_drain();
    axi_error_permille = 0;
    $display("[%0.1f us] %0d AXI errors, %0d L2 error responses", now_ns() / 1000.0, axi_error_count,
             error_response_count);
    if (axi_error_count == 0 || error_response_count == 0) begin
      report_error("no AXI error reached the L2 port");
    end
    check_error_status(64);
    check_hazard_release(24);
  endtask

  task automatic test_soak();
    axi_latency_min = 2;
    axi_latency_max = 120;
    axi_ready_percent = 50;
    rsp_ready_percent = 60;
    phyupd_enable = 2'b11;
    ctrlupd_ack_enable = 2'b01;
    make_hot_sets(32);
    bring_up();
    random_traffic(1500, 15, 45, 5);
    rate_change(1);
    random_traffic(1000, 15, 45, 5);
    rate_change(0);
    random_traffic(1000, 15, 45, 5);
    wait_drain();
    $display("[%0.1f us] PHY updates %0d and %0d", now_ns() / 1000.0, phy_phyupd_count[0], phy_phyupd_count[1]);
    if (phy_phyupd_count[0] == 0 || phy_phyupd_count[1] == 0) begin
      report_error("no PHY update was granted");
    end
  endtask

  // HBM location of tag burst b, in the pseudo-channel that stores it
  function automatic logic [23:0] burst_location(logic [19:0] burst);
    return {4'b1111, burst[19:9], burst[8:7], burst[4:0], burst[6:5]};
  endfunction

  function automatic bit burst_written(int pc, logic [19:0] burst);
    logic [23:0] location;
    location = burst_location(burst);
    if (pc == 0) begin
      if (u_hbm1.memory.exists(location)) begin
        return 1;
      end
    end else begin
      if (u_hbm0.memory.exists(location)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Test the key and each model in statements of their own. Folded into one
  // expression, the simulator returned true for bursts never written.
  function automatic bit burst_cleared(int pc, logic [19:0] burst);
    logic [23:0] location;
    location = burst_location(burst);
    if (!burst_written(pc, burst)) begin
      return 0;
    end
    if (pc == 0) begin
      return u_hbm1.memory[location] == '0;
    end
    return u_hbm0.memory[location] == '0;
  endfunction

  // Move the initializer range across a 1024-burst boundary with a count of
  // exactly 1024, so that both halves of its counters step.
  task automatic test_init_range();
    localparam logic [19:0] BASE = 20'h003F8;
    localparam int COUNT = 1024;
    logic [31:0] status;
    int unsigned writes_before [2];
    int unsigned missing;
    logic [42:0] set;
    axi_latency_min = 6;
    axi_latency_max = 30;
    axi_ready_percent = 90;
    rsp_ready_percent = 90;
    make_hot_sets(16);
    bring_up();

    // register fields and their widths
    register_write(REG_INIT_COUNT, 32'hFFFF_FFFF);
    u_apb.read_expect(REG_INIT_COUNT, 32'hFFFF_FFFF, 32'h001F_FFFF);
    register_write(REG_INIT_BASE, 32'hFFFF_FFFF);
    u_apb.read_expect(REG_INIT_BASE, 32'hFFFF_FFFF, 32'h000F_FFFF);
    register_write(REG_INIT_BASE, {12'hABC, BASE});
    register_write(REG_INIT_COUNT, 32'hFFE0_0000 | COUNT);
    u_apb.read_expect(REG_INIT_BASE, 32'hFFFF_FFFF, {12'h0, BASE});
    u_apb.read_expect(REG_INIT_COUNT, 32'hFFFF_FFFF, COUNT);
    random_traffic(100, 10, 0);
    wait_drain();
    wait_dram_idle();

    // core reset, then the initializer clears the new range only
    writes_before[0] = phy_write_count[0];
    writes_before[1] = phy_write_count[1];
    assert_reset(core_rst_n);
    #200;
    core_rst_n = 1;
    wait_ready();
    wait_dram_idle();
    for (int p = 0; p < 2; p++) begin
      if (phy_write_count[p] - writes_before[p] != COUNT) begin
        report_error($sformatf("PC%0d took %0d WR after the core reset, the initializer range holds %0d bursts", p,
                               phy_write_count[p] - writes_before[p], COUNT));
      end
      missing = 0;
      for (int b = 0; b < COUNT; b++) begin
        if (!burst_cleared(p, BASE + 20'(b))) begin
          missing++;
        end
      end
      if (missing != 0) begin
        report_error($sformatf("%0d tag bursts of PC%0d in the initializer range not cleared", missing, p));
      end
      if (burst_written(p, BASE - 20'd1) || burst_written(p, BASE + 20'(COUNT))) begin
        report_error($sformatf("PC%0d tag burst next to the initializer range was written", p));
      end
    end
    status_read(status);
    $display("[%0.1f us] initializer cleared bursts %h to %h, STATUS %h", now_ns() / 1000.0, BASE,
             BASE + 20'(COUNT - 1), status);

    // traffic on sets whose bursts lie on both sides of the boundary
    hot_sets.delete();
    for (int i = 0; i < 24; i++) begin
      set = '0;
      set[4:0] = 5'($urandom);
      set[24:5] = BASE + 20'($urandom_range(0, COUNT - 1));
      hot_sets.push_back(set);
    end
    random_traffic(400, 10, 40, 4);
    wait_drain();
  endtask

  // DFI resets under traffic until the lost-command lists of both queues have
  // wrapped, then bursts of writes around the cache and of reads that land
  // from AXI4 while hits keep the write buffer busy.
  task automatic test_replay_pressure();
    logic [31:0] status;
    logic [42:0] addr;
    logic [42:0] written [$];
    axi_latency_min = 10;
    axi_latency_max = 60;
    axi_ready_percent = 90;
    rsp_ready_percent = 90;
    make_hot_sets(48);
    bring_up();

    for (int round = 0; round < 6; round++) begin
      fork
        random_traffic(250, 5, 40, 3);
        begin
          repeat (300 + 40 * round) @(posedge core_clk);
          assert_reset(dfi_rst_n);
          #60;
          #($urandom_range(5000, 20000) * 1ps);
          @(negedge core_clk);
          dfi_rst_n = 1;
        end
      join
      wait_drain();
      status_read(status);
      if (status[6:3] != 4'b0011) begin
        report_error($sformatf("STATUS %h after DFI reset %0d", status, round));
      end
      $display("[%0.1f us] DFI reset %0d recovered, %0d responses so far", now_ns() / 1000.0, round,
               response_count);
    end

    // writes around the cache, back to back, then read back
    axi_latency_min = 2;
    axi_latency_max = 8;
    axi_ready_percent = 100;
    rsp_ready_percent = 100;
    for (int i = 0; i < 120; i++) begin
      addr = random_uncached();
      written.push_back(addr);
      send_write(addr, random_mask());
    end
    foreach (written[i]) begin
      send_read(written[i]);
    end
    wait_drain();

    // AXI4 landings against a stream of hits
    for (int i = 0; i < 256; i++) begin
      send_read(43'(2 * i));
    end
    wait_drain();
    fork
      for (int i = 0; i < 1024; i++) begin
        send_read(43'(2 * (i % 256)));
      end
      for (int i = 0; i < 200; i++) begin
        send(make_request(0, random_uncached(), 32'h0, 1));
      end
    join
    wait_drain();
  endtask

  // DFI reset shortly after the SRX that ends a rate change
  //
  // The DRAM keeps its state through a DFI reset, so an SRX that the PHY has
  // taken must not be sent again, and the first command after the reset must
  // still keep tRFC from that SRX. The DRAM model checks both. The third
  // delay lies beyond the window in which the controller still counts the
  // DRAM as in self-refresh, but inside tRFC.
  task automatic test_srx_reset();
    bring_up();
    srx_reset_rounds();
  endtask

  // Three rate changes under traffic, each ended by a DFI reset a set number
  // of DFI cycles after the SRX. The dfi_reset run makes them after its own
  // rounds, since the sign-off bench takes at most twelve runs.
  task automatic srx_reset_rounds();
    int unsigned delays [3] = '{2, 14, 60};
    bit          target;
    logic [31:0] status;
    longint      start;
    axi_latency_min = 10;
    axi_latency_max = 60;
    axi_ready_percent = 90;
    rsp_ready_percent = 90;
    make_hot_sets(32);

    for (int round = 0; round < 3; round++) begin
      target = !register_value[0][0];
      fork
        random_traffic(150, 5, 40, 3);
        begin
          repeat (200) @(posedge core_clk);
          register_write(REG_CTRL, {register_value[0][31:1], target});

          // reset a set number of DFI cycles after PC0 has taken the SRX
          wait (phy_self_refresh[0]);
          wait (!phy_self_refresh[0]);
          repeat (delays[round]) @(posedge u_hbm0.phy_clk);
          $display("[%0.1f us] DFI reset %0d, %0d DFI cycles after the SRX of the change to %s", now_ns() / 1000.0,
                   round, delays[round], target ? "slow" : "fast");
          assert_reset(dfi_rst_n);
          #($urandom_range(20000, 40000) * 1ps);
          @(negedge core_clk);
          dfi_rst_n = 1;
        end
      join
      wait_drain();

      // the rate that CTRL asks for, after any change that follows the reset
      start = core_cycle;
      do begin
        #200;
        status_read(status);
      end while ((status[0] != target || status[1] || status[6:3] != 4'b0011) && core_cycle - start < 30000);
      if (status[0] != target || status[1] || status[6:3] != 4'b0011 || phy_rate != {2{target}}) begin
        report_error($sformatf("STATUS %h and PHY rate %b after DFI reset %0d, CTRL asks for rate %0d", status,
                               phy_rate, round, target));
      end
      $display("[%0.1f us] DFI reset %0d recovered, %0d responses so far", now_ns() / 1000.0, round,
               response_count);
    end
  endtask

  // ---------------------------------------------------------------
  // run

  // let the controller finish its own DRAM work, fills and tag write-backs
  task automatic wait_dram_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 400 && waited < 40000) begin
      @(posedge core_clk);
      waited++;
      if (u_hbm0.is_idle() && u_hbm1.is_idle()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic finish_run();
    wait_drain();
    wait_dram_idle();
    u_scoreboard.check_end();
    u_hbm0.check_end();
    u_hbm1.check_end();
    if (axi_outstanding_reads != 0 || axi_outstanding_writes != 0 || u_axi_memory.pending_count() != 0) begin
      report_error("AXI transfers left outstanding at the end");
    end
    $display("summary: %0d accepted, %0d answered (%0d reads, %0d writes), %0d dropped by reset",
             accepted_count, response_count, l2_read_count, l2_write_count, dropped_count);
    $display("summary: AXI %0d reads, %0d writes, %0d errors, peak %0d outstanding",
             axi_read_count, axi_write_count, axi_error_count, axi_max_outstanding);
    for (int p = 0; p < 2; p++) begin
      $display("summary: PC%0d %0d ACT, %0d RD, %0d WR, %0d REFab, %0d inits, %0d rate changes, %0d ctrlupd, %0d phyupd",
               p, phy_activate_count[p], phy_read_count[p], phy_write_count[p], phy_refresh_count[p],
               phy_init_count[p], phy_rate_change_count[p], phy_ctrlupd_count[p], phy_phyupd_count[p]);
    end
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // stop early on many errors
  always @(posedge core_clk) begin
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  end

  initial begin
    core_rst_n = 0;
    dfi_rst_n = 0;
    apb_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    l2_req_valid = 0;
    l2_rsp_ready = 0;
    error_count = 0;
    core_cycle = 0;
    dfi_reset_edges = 0;
    dfi_events_on = 0;
    read_burst_ps = '{0, 0};
    write_burst_ps = '{0, 0};
    prea_ps = '{0, 0};
    drain_gap_min_ps = 64'd1000000;
    drain_checked = 0;
    request_checked = 0;
    ctrl_change_ps = 0;
    ctrl_rate_written = 0;
    status_checked = 0;
    presenting = 0;
    gap_count = 0;
    next_id = 0;
    vector_checked = 0;
    rsp_ready_percent = 100;
    rsp_hold = 0;
    watch_first_accept = 0;
    first_accept_seen = 0;
    phyupd_enable = 0;
    ctrlupd_ack_enable = 2'b11;
    partial_valid_request = 0;
    axi_latency_min = 4;
    axi_latency_max = 30;
    axi_ready_percent = 90;
    axi_error_permille = 0;
    copies_uncertain = 0;
    settle_until = 0;
    current = '{default: '0};
    for (int i = 0; i < 12; i++) begin
      register_value[i] = RESET_VALUE[i];
      copy_value[i] = RESET_VALUE[i];
    end
    timing_fast_check = set_of(copy_value, 0);
    timing_slow_check = set_of(copy_value, 1);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload_fast";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("timeout_us=%f", timeout_us)) begin
      timeout_us = 150.0;
    end
    void'($urandom(seed));
    request_attr = 15'($urandom);
    $display("[0.0 us] test %s, seed %0d, core period %0.3f ns, watchdog %0.0f us", test_name, seed,
             core_period_ns, timeout_us);

    // watchdog
    fork
      begin
        #(timeout_us * 1us);
        $display("BENCH FAIL: watchdog after %0.0f us in test %s", timeout_us, test_name);
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "workload_fast": test_workload("hits_per_cycle_fast", 0);
      "workload_slow": test_workload("hits_per_cycle_slow", 1);
      "random_mixed":  test_vectors("tests/cases/random_mixed.hex");
      "same_address":  test_vectors("tests/cases/same_address.hex");
      "core_reset":    test_core_reset();
      "dfi_reset":     begin
        test_dfi_reset();
        srx_reset_rounds();
      end
      "apb_reset":     test_apb_reset();
      "rate_switch":   test_rate_switch();
      "stall_errors":  test_stall_errors();
      "soak":          test_soak();
      "init_range":    test_init_range();
      "replay_pressure": test_replay_pressure();
      "srx_reset":     test_srx_reset();
      default:         report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
