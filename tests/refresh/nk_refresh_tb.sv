// Refresh and bank reopening testbench
`timescale 1ns/1ps

module nk_refresh_tb;
  import nk_tb_pkg::*;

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

  // DFI, one group per pseudo-channel
  logic [2:0]   dfi0_row_cmd,          dfi1_row_cmd;
  logic [3:0]   dfi0_row_bank,         dfi1_row_bank;
  logic [14:0]  dfi0_row_addr,         dfi1_row_addr;
  logic [1:0]   dfi0_col_cmd,          dfi1_col_cmd;
  logic [3:0]   dfi0_col_bank,         dfi1_col_bank;
  logic [4:0]   dfi0_col_addr,         dfi1_col_addr;
  logic [7:0]   dfi0_wrdata_en,        dfi1_wrdata_en;
  logic [255:0] dfi0_wrdata,           dfi1_wrdata;
  logic [7:0]   dfi0_rddata_en,        dfi1_rddata_en;
  logic [7:0]   dfi0_rddata_valid,     dfi1_rddata_valid;
  logic [255:0] dfi0_rddata,           dfi1_rddata;
  logic         dfi0_init_start,       dfi1_init_start;
  logic [4:0]   dfi0_frequency,        dfi1_frequency;
  logic         dfi0_init_complete,    dfi1_init_complete;
  logic         dfi0_ctrlupd_req,      dfi1_ctrlupd_req;
  logic         dfi0_ctrlupd_ack,      dfi1_ctrlupd_ack;
  logic         dfi0_phyupd_req,       dfi1_phyupd_req;
  logic [1:0]   dfi0_phyupd_type,      dfi1_phyupd_type;
  logic         dfi0_phyupd_ack,       dfi1_phyupd_ack;
  logic         dfi0_lp_ctrl_req,      dfi1_lp_ctrl_req;
  logic [3:0]   dfi0_lp_ctrl_wakeup,   dfi1_lp_ctrl_wakeup;
  logic         dfi0_lp_ctrl_ack,      dfi1_lp_ctrl_ack;
  logic         dfi0_dram_clk_disable, dfi1_dram_clk_disable;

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

  // ---------------------------------------------------------------
  // models

  timing_t     timing_fast;
  timing_t     timing_slow;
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

  // PHY update requests: the model's own (when enabled) or held by a test
  logic [1:0]  phy_update_enable = '0;
  logic [1:0]  bench_phyupd_req = '0;
  logic [1:0]  model_phyupd_req;

  assign dfi0_phyupd_req = model_phyupd_req[0] | bench_phyupd_req[0];
  assign dfi1_phyupd_req = model_phyupd_req[1] | bench_phyupd_req[1];

  nk_tb_hbm #(.PC(0)) u_hbm0 (
    .dfi_clk_fast          (dfi_clk_fast),
    .dfi_clk_slow          (dfi_clk_slow),
    .dfi_rst_n             (dfi_rst_n),
    .row_cmd               (dfi0_row_cmd),
    .row_bank              (dfi0_row_bank),
    .row_addr              (dfi0_row_addr),
    .col_cmd               (dfi0_col_cmd),
    .col_bank              (dfi0_col_bank),
    .col_addr              (dfi0_col_addr),
    .wrdata_en             (dfi0_wrdata_en),
    .wrdata                (dfi0_wrdata),
    .rddata_en             (dfi0_rddata_en),
    .rddata_valid          (dfi0_rddata_valid),
    .rddata                (dfi0_rddata),
    .init_start            (dfi0_init_start),
    .frequency             (dfi0_frequency),
    .init_complete         (dfi0_init_complete),
    .ctrlupd_req           (dfi0_ctrlupd_req),
    .ctrlupd_ack           (dfi0_ctrlupd_ack),
    .phyupd_req            (model_phyupd_req[0]),
    .phyupd_type           (dfi0_phyupd_type),
    .phyupd_ack            (dfi0_phyupd_ack),
    .lp_ctrl_req           (dfi0_lp_ctrl_req),
    .lp_ctrl_wakeup        (dfi0_lp_ctrl_wakeup),
    .lp_ctrl_ack           (dfi0_lp_ctrl_ack),
    .dram_clk_disable      (dfi0_dram_clk_disable),
    .timing_fast           (timing_fast),
    .timing_slow           (timing_slow),
    .phyupd_enable         (phy_update_enable[0]),
    .ctrlupd_ack_enable    (1'b1),
    .partial_valid_request (1'b0),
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
    .row_cmd               (dfi1_row_cmd),
    .row_bank              (dfi1_row_bank),
    .row_addr              (dfi1_row_addr),
    .col_cmd               (dfi1_col_cmd),
    .col_bank              (dfi1_col_bank),
    .col_addr              (dfi1_col_addr),
    .wrdata_en             (dfi1_wrdata_en),
    .wrdata                (dfi1_wrdata),
    .rddata_en             (dfi1_rddata_en),
    .rddata_valid          (dfi1_rddata_valid),
    .rddata                (dfi1_rddata),
    .init_start            (dfi1_init_start),
    .frequency             (dfi1_frequency),
    .init_complete         (dfi1_init_complete),
    .ctrlupd_req           (dfi1_ctrlupd_req),
    .ctrlupd_ack           (dfi1_ctrlupd_ack),
    .phyupd_req            (model_phyupd_req[1]),
    .phyupd_type           (dfi1_phyupd_type),
    .phyupd_ack            (dfi1_phyupd_ack),
    .lp_ctrl_req           (dfi1_lp_ctrl_req),
    .lp_ctrl_wakeup        (dfi1_lp_ctrl_wakeup),
    .lp_ctrl_ack           (dfi1_lp_ctrl_ack),
    .dram_clk_disable      (dfi1_dram_clk_disable),
    .timing_fast           (timing_fast),
    .timing_slow           (timing_slow),
    .phyupd_enable         (phy_update_enable[1]),
    .ctrlupd_ack_enable    (1'b1),
    .partial_valid_request (1'b0),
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
    .error_permille     (0),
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

  // the same source offsets as the DRAM model expects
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

  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic longint dfi_period_ps(int p);
    return phy_rate[p] ? 64'd2500 : 64'd1250;
  endfunction

  function automatic longint core_period_ps();
    return longint'(core_period_ns * 1000.0);
  endfunction

  // sector of one pseudo-channel location
  function automatic logic [42:0] sector_at(int pc, int group, int bank, int row, int column);
    logic [42:0] sector;
    sector = '0;
    sector[0] = pc[0];
    sector[2:1] = group[1:0];
    sector[7:3] = column[4:0];
    sector[9:8] = bank[1:0];
    sector[24:10] = row[14:0];
    return sector;
  endfunction

  function automatic bit chance(int unsigned percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // ---------------------------------------------------------------
  // L2 request driver

  typedef struct {
    logic         opcode;
    logic [19:0]  id;
    logic [42:0]  addr;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
  } request_t;

  request_t    request_queue [$];
  request_t    current;
  bit          presenting;
  logic [19:0] next_id;
  longint      accept_ps_of [logic [19:0]];
  longint      answer_ps_of [logic [19:0]];
  bit          timed [logic [19:0]];
  int unsigned offered_gaps;
  bit          count_gaps;

  always @(posedge core_clk) begin
    if (l2_req_valid && l2_req_ready) begin
      presenting = 0;
      if (timed.exists(l2_req_id)) begin
        accept_ps_of[l2_req_id] = time_ps();
      end
    end
    if (l2_rsp_valid && l2_rsp_ready && timed.exists(l2_rsp_id)) begin
      answer_ps_of[l2_rsp_id] = time_ps();
    end
    if (count_gaps && !l2_req_valid) begin
      offered_gaps++;
    end
    if (!presenting && request_queue.size() != 0) begin
      current = request_queue.pop_front();
      presenting = 1;
    end
    l2_req_valid <= presenting;
    l2_req_opcode <= current.opcode;
    l2_req_id <= current.id;
    l2_req_addr <= current.addr;
    l2_req_attr <= {1'b1, request_attr};
    l2_req_wdata <= current.wdata;
    l2_req_wstrb <= current.wstrb;
  end

  function automatic request_t make_request(logic opcode, logic [42:0] addr, logic [31:0] mask);
    request_t r;
    r.opcode = opcode;
    r.id = next_id;
    next_id++;
    r.addr = addr;
    r.wdata = opcode ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    r.wstrb = opcode ? mask : '0;
    return r;
  endfunction

  task automatic send(request_t r);
    while (request_queue.size() >= 8) begin
      @(posedge core_clk);
    end
    request_queue.push_back(r);
  endtask

  task automatic send_read(logic [42:0] addr);
    send(make_request(0, addr, 32'h0));
  endtask

  // Queue one request whose accept and answer times are kept. It does not
  // wait for room, or a stream that refills the queue in the same cycle
  // would keep it out.
  task automatic send_timed(logic opcode, logic [42:0] addr, logic [31:0] mask, output logic [19:0] id);
    request_t r;
    r = make_request(opcode, addr, mask);
    id = r.id;
    timed[id] = 1;
    request_queue.push_back(r);
  endtask

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    if (chance(50)) begin
      return 32'hFFFF_FFFF;
    end
    mask = $urandom;
    if (mask == 0 || mask == 32'hFFFF_FFFF) begin
      mask = 32'h0F0F_00F0;
    end
    return mask;
  endfunction

  task automatic wait_drain(int unsigned limit_cycles = 100000);
    longint start;
    start = core_cycle;
    while ((request_queue.size() != 0 || presenting || outstanding != 0) && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (request_queue.size() != 0 || presenting || outstanding != 0) begin
      report_error($sformatf("traffic not drained in %0d core cycles: %0d queued, %0d outstanding", limit_cycles,
                             request_queue.size(), outstanding));
    end
  endtask

  // wait for the answer of one timed request, -1 if none comes in time
  task automatic wait_answer(logic [19:0] id, longint limit_ps, output longint waited_ps);
    longint start;
    start = time_ps();
    while (!answer_ps_of.exists(id) && time_ps() - start < limit_ps) begin
      @(posedge core_clk);
    end
    if (!answer_ps_of.exists(id) || !accept_ps_of.exists(id)) begin
      waited_ps = -1;
    end else begin
      waited_ps = answer_ps_of[id] - accept_ps_of[id];
    end
  endtask

  // Random reads and writes over a pool of sectors while traffic_on is set,
  // offered in every cycle so that the queues stay full.
  logic [42:0] traffic_pool [$];
  bit          traffic_on;
  int unsigned traffic_write_percent;

  task automatic run_traffic();
    logic [42:0] sector;
    while (traffic_on) begin
      if (request_queue.size() < 4) begin
        sector = traffic_pool[$urandom_range(0, traffic_pool.size() - 1)];
        if (chance(traffic_write_percent)) begin
          request_queue.push_back(make_request(1, sector, random_mask()));
        end else begin
          request_queue.push_back(make_request(0, sector, 32'h0));
        end
      end
      @(posedge core_clk);
    end
  endtask

  // Stop the traffic and drop what the port has not yet offered. A core
  // reset may also withdraw the request on offer, since it drops every
  // request anyway.
  task automatic stop_traffic(bit withdraw);
    traffic_on = 0;
    request_queue.delete();
    if (withdraw) begin
      presenting = 0;
    end
  endtask

  task automatic warm(logic [42:0] sectors [$]);
    foreach (sectors[i]) begin
      send_read(sectors[i]);
    end
    wait_drain();
  endtask

  // ---------------------------------------------------------------
  // DFI commands as the PHY samples them

  longint      refab_ps [2][$];
  longint      act_ps [2][$];

  // Release 1.2: the four-activate window (tFAW). Beside each ACT of act_ps
  // the monitor keeps the lowest tFAW that the DFI copy of TFAW can have held
  // when the ACT was sent, in DFI cycles of the rate it was sent at
  // (act_faw), the values before and after an update in flight
  // (act_faw_old, act_faw_new), that rate (act_rate) and its bank
  // (act_bank). It also keeps the times of RD and WR (col_ps) and SRX
  // (srx_ps), and the index of the first ACT after the last DFI reset
  // (faw_first), since a DFI reset clears the window.
  int unsigned act_faw [2][$];
  int unsigned act_faw_old [2][$];
  int unsigned act_faw_new [2][$];
  bit          act_rate [2][$];
  logic [3:0]  act_bank [2][$];
  longint      col_ps [2][$];
  longint      srx_ps [2][$];
  int          faw_first [2] = '{0, 0};
  int unsigned faw_windows [2] = '{0, 0};
  int unsigned faw_at_limit [2] = '{0, 0};
  int unsigned faw_violations [2] = '{0, 0};
  longint      faw_min_slack [2] = '{1000000, 1000000};
  int unsigned faw_across_rate [2] = '{0, 0};  // ACT n and n-4 at different rates

  // TFAW from the APB and reset pins
  localparam logic [11:0] REG_TFAW      = 12'h034;
  localparam logic [31:0] TFAW_RESET    = 32'h0000_070D;

  // No pin shows when the DFI copy of TFAW takes a value. After every
  // accepted APB write, and from a DFI reset until COPY_BOUND_PS after its
  // release, the copy is taken as uncertain, and ACTs sent then are judged
  // against the per-byte minimum of the values that the copy can hold. A
  // write that lands inside a window then cannot fail a correct design, and
  // the lowest value never passes an ACT that a held value would stop.
  //
  // The update crosses in a four-phase handshake of two-flop synchronizers,
  // about 42 ns from the start of an APB write, so 200 ns leaves a wide
  // margin. After a DFI reset the copy asks for the update as soon as it
  // leaves reset, and the first command waits for the initialization
  // handshake and tRFC, so the bound is counted from the release.
  //
  // Every register update carries TFAW, not only a write to 0x034. An APB
  // reset clears the register but not the copy, and the next write of any
  // register copies the reset value across.
  localparam longint COPY_BOUND_PS = 200000;

  logic [15:0] tfaw_apb = TFAW_RESET[15:0];
  logic [15:0] copy_old = TFAW_RESET[15:0];
  logic [15:0] copy_low = TFAW_RESET[15:0];
  logic [15:0] copy_new = TFAW_RESET[15:0];
  longint      copy_settle_ps = 0;
  bit          copy_in_reset = 1;
  longint      tfaw_accept_ps = -1;
  int unsigned tfaw_writes = 0;

  function automatic logic [15:0] byte_min(logic [15:0] a, logic [15:0] b);
    logic [15:0] low;
    low[7:0] = a[7:0] < b[7:0] ? a[7:0] : b[7:0];
    low[15:8] = a[15:8] < b[15:8] ? a[15:8] : b[15:8];
    return low;
  endfunction

  function automatic bit copy_settled();
    return !copy_in_reset && time_ps() >= copy_settle_ps;
  endfunction

  // open or widen the time in which the copy can hold several values
  function automatic void copy_update(logic [15:0] value, longint settle_ps);
    if (copy_settled()) begin
      copy_old = copy_new;
      copy_low = copy_new;
    end
    copy_low = byte_min(copy_low, value);
    copy_new = value;
    if (settle_ps > copy_settle_ps) begin
      copy_settle_ps = settle_ps;
    end
  endfunction

  // Sample the access phase at the falling edge, as the driver does, so
  // that the design's pready and pslverr never race the model.
  always @(negedge apb_clk) begin
    logic [15:0] value;
    if (!apb_rst_n) begin
      tfaw_apb = TFAW_RESET[15:0];
    end else if (apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr) begin
      value = tfaw_apb;
      if (apb_paddr == REG_TFAW) begin
        for (int b = 0; b < 2; b++) begin
          if (apb_pstrb[b]) begin
            value[8 * b +: 8] = apb_pwdata[8 * b +: 8];
          end
        end
        tfaw_accept_ps = time_ps();
        tfaw_writes++;
      end
      tfaw_apb = value;
      copy_update(value, time_ps() + COPY_BOUND_PS);
    end
  end

  // reset value in DFI reset, the APB value after the release
  always @(dfi_rst_n) begin
    if (dfi_rst_n === 1'b0) begin
      copy_update(TFAW_RESET[15:0], 0);
      copy_in_reset = 1;
    end else if (dfi_rst_n === 1'b1) begin
      copy_update(tfaw_apb, time_ps() + COPY_BOUND_PS);
      copy_in_reset = 0;
    end
  end

  function automatic longint period_of(bit slow);
    return slow ? 64'd2500 : 64'd1250;
  endfunction

  // Judge the newest ACT of a pseudo-channel against the fourth ACT before
  // it: t(n) - t(n-4) >= the lowest tFAW that the copy can have held when
  // ACT n-4 was sent. Within one
  // rate the gap is a whole number of DFI cycles of that rate. A rate change
  // puts SRE, the clock switch, SRX and tRFC between the last old ACT and the
  // first new one; across it the gap is compared in time, with tFAW in
  // cycles of ACT n-4's rate. ACTs before a DFI reset are not counted.
  function automatic void check_faw(int p);
    int     n;
    int     k;
    longint gap_ps;
    longint need_ps;
    n = act_ps[p].size() - 1;
    k = n - 4;
    if (k < faw_first[p]) begin
      return;
    end
    gap_ps = act_ps[p][n] - act_ps[p][k];
    need_ps = longint'(act_faw[p][k]) * period_of(act_rate[p][k]);
    faw_windows[p]++;
    if (act_rate[p][n] != act_rate[p][k]) begin
      faw_across_rate[p]++;
    end
    if (act_rate[p][n] == act_rate[p][k] && (gap_ps - need_ps) / period_of(act_rate[p][k]) < faw_min_slack[p]) begin
      faw_min_slack[p] = (gap_ps - need_ps) / period_of(act_rate[p][k]);
    end
    if (gap_ps < need_ps) begin
      faw_violations[p]++;
      report_error($sformatf("PC%0d: tFAW violated: ACT %0d (bank %0d) at %0d ps is %0.1f DFI cycles after ACT %0d (bank %0d) at %0d ps, four ACTs back, whose tFAW was at least %0d",
                             p, n, act_bank[p][n], act_ps[p][n], real'(gap_ps) / real'(period_of(act_rate[p][k])), k,
                             act_bank[p][k], act_ps[p][k], act_faw[p][k]));
    end else if (gap_ps == need_ps) begin
      faw_at_limit[p]++;
    end
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_monitor
    logic phy_clock;
    logic [2:0] row_cmd;
    logic [3:0] row_bank;
    logic [1:0] col_cmd;
    logic [15:0] copy_least;
    logic [15:0] copy_before;
    assign phy_clock = phy_rate[p] ? dfi_clk_slow : dfi_clk_fast;
    assign row_cmd = p == 0 ? dfi0_row_cmd : dfi1_row_cmd;
    assign row_bank = p == 0 ? dfi0_row_bank : dfi1_row_bank;
    assign col_cmd = p == 0 ? dfi0_col_cmd : dfi1_col_cmd;

    always @(posedge phy_clock) begin
      if (dfi_rst_n) begin
        case (row_cmd)
          3'd1: begin
            copy_least = copy_settled() ? copy_new : copy_low;
            copy_before = copy_settled() ? copy_new : copy_old;
            act_ps[p].push_back(time_ps());
            act_rate[p].push_back(phy_rate[p]);
            act_faw[p].push_back(phy_rate[p] ? copy_least[15:8] : copy_least[7:0]);
            act_faw_old[p].push_back(phy_rate[p] ? copy_before[15:8] : copy_before[7:0]);
            act_faw_new[p].push_back(phy_rate[p] ? copy_new[15:8] : copy_new[7:0]);
            act_bank[p].push_back(row_bank);
            check_faw(p);
          end
          3'd4: refab_ps[p].push_back(time_ps());
          3'd6: srx_ps[p].push_back(time_ps());
          default: ;
        endcase
        if (col_cmd != 2'd0) begin
          col_ps[p].push_back(time_ps());
        end
      end else begin
        // a DFI reset clears the window counters
        faw_first[p] = act_ps[p].size();
      end
    end
  end

  function automatic int refabs_between(int p, longint from_ps, longint to_ps);
    int count;
    count = 0;
    foreach (refab_ps[p][i]) begin
      if (refab_ps[p][i] > from_ps && refab_ps[p][i] <= to_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  // Longest run of ACTs at tRRD that starts at a REFab's tRFC end, over the
  // REFabs of one pseudo-channel since a time.
  //
  // Release 1.2: the run now follows the earliest time that tRRD and the
  // four-activate window allow together: from the fifth ACT of the run on, an
  // ACT also waits until the fourth ACT before it is the tFAW it loaded old.
  // At the reset values (tRRD 2 and tFAW 13 fast, 1 and 7 slow) the window
  // binds from the fifth reopening ACT on, so a run at tRRD alone would stop
  // at 4; with tFAW 0 (or up to four times tRRD) the run is release 1.1's.
  // The runs' bound of 4 or more is unchanged.
  function automatic int longest_reopening(int p, longint since_ps, timing_t timing);
    longint period;
    longint next_ps;
    int run;
    int longest;
    int in_run [$];
    period = dfi_period_ps(p);
    longest = 0;
    foreach (refab_ps[p][i]) begin
      if (refab_ps[p][i] < since_ps) begin
        continue;
      end
      next_ps = refab_ps[p][i] + longint'(timing.rfc) * period;
      run = 0;
      in_run.delete();
      foreach (act_ps[p][k]) begin
        if (act_ps[p][k] == next_ps) begin
          run++;
          in_run.push_back(k);
          next_ps += longint'(timing.rrd) * period;
          if (run >= 4 && act_ps[p][in_run[run - 4]] + longint'(act_faw[p][in_run[run - 4]]) * period > next_ps) begin
            next_ps = act_ps[p][in_run[run - 4]] + longint'(act_faw[p][in_run[run - 4]]) * period;
          end
        end
      end
      if (run > longest) begin
        longest = run;
      end
    end
    return longest;
  endfunction

  // wait for PC0's next REFab as the PHY samples it
  task automatic wait_refab(longint limit_ps, output bit seen);
    int count;
    longint start;
    count = refab_ps[0].size();
    start = time_ps();
    while (refab_ps[0].size() == count && time_ps() - start < limit_ps) begin
      @(posedge core_clk);
    end
    seen = refab_ps[0].size() != count;
  endtask

  // ---------------------------------------------------------------
  // resets, registers and bring-up

  task automatic wait_ready(int unsigned limit_cycles = 40000);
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
    #50;
    apb_rst_n = 1;
    #($urandom_range(100, 900) * 1ps);
    dfi_rst_n = 1;
    #($urandom_range(1000, 9000) * 1ps);
    core_rst_n = 1;
    wait_ready();
    $display("[%0.2f us] port ready after reset", now_us());
  endtask

  task automatic status_read(output logic [31:0] value);
    u_apb.read(REG_STATUS, value);
  endtask

  // The DRAM model checks against the timing sets of both rates, which the
  // runs leave at their reset values.
  task automatic rate_change_wait(bit target, int unsigned count_before);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    do begin
      #200;
      status_read(status);
    end while ((status[0] != target || status[1]) && core_cycle - start < 30000);
    if (status[0] != target || status[1] || status[31:16] != 16'(count_before + 1) || phy_rate != {2{target}}) begin
      report_error($sformatf("rate change to %0d not completed: STATUS %h, PHY rate %b", target, status, phy_rate));
    end
  endtask

  // ---------------------------------------------------------------
  // test 1: an entry behind a stream of hits to another row of its bank

  // Bound on the wait of the entry to the other row. The REFab request can
  // come up to one tREFI after the entry is accepted, and one more queue of
  // older hits may be ahead of it at that REFab. Then follow the command FIFO
  // (8 places at tCCDL), PREA and tRP, tRFC, the first ACT and tRCD, the RD
  // with tRDEN and the model's 8-cycle read latency, and the core path.
  localparam int TQ_ENTRIES   = 30;
  localparam int FIFO_PLACES  = 8;
  localparam int PHY_LATENCY  = 8;
  localparam int CORE_PATH    = 30;

  function automatic longint wait_bound_ps(timing_t timing);
    longint dfi_cycles;
    dfi_cycles = timing.refi + (TQ_ENTRIES + FIFO_PLACES) * timing.ccdl + timing.rp + timing.rfc + timing.rcd
                 + timing.rden + PHY_LATENCY;
    return dfi_cycles * dfi_period_ps(0) + CORE_PATH * core_period_ps();
  endfunction

  // In fast mode at the reset values the queue holds too few entries that
  // are not yet picked, and in cycles with none of them the scheduler sends
  // the other row's PRE before any REFab. The stream therefore runs at the
  // slow rate, or in fast mode with tCCDL raised from 2 to 4 DFI cycles.
  // The DRAM model keeps checking the reset value, which the longer gap
  // also meets.

  task automatic test_oldest_row_bound(bit slow);
    logic [42:0] stream [$];
    logic [42:0] warm_list [$];
    logic [19:0] id;
    longint      bound_ps;
    longint      waited_ps;
    longint      worst_ps;
    longint      refresh_ps;
    longint      delay_ps;
    timing_t     timing;
    int          crossed;
    int          refabs;
    bit          stream_on;
    localparam int TARGETS = 3;
    localparam int RANDOM_TARGETS = 1;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();

    // one bank, its 32 columns of row 0 for the stream and row 1 for the entries behind it
    for (int column = 0; column < 32; column++) begin
      stream.push_back(sector_at(0, 0, 0, 0, column));
      warm_list.push_back(sector_at(0, 0, 0, 0, column));
      warm_list.push_back(sector_at(0, 0, 0, 1, column));
    end
    warm(warm_list);
    if (slow) begin
      u_apb.write(REG_CTRL, 32'h1);
      rate_change_wait(1, 0);
      timing = timing_slow;
    end else begin
      u_apb.write(REG_FAST_T1, {RESET_VALUE[5][31:16], 8'd4, RESET_VALUE[5][7:0]});
      #2us;
      timing = timing_fast;
      timing.ccdl = 4;
    end
    bound_ps = wait_bound_ps(timing);
    refresh_ps = longint'(timing.refi) * dfi_period_ps(0);
    $display("[%0.2f us] warm-up done, %s rate, tCCDL %0d, bound on the wait behind the stream %0d ns", now_us(),
             slow ? "slow" : "fast", timing.ccdl, bound_ps / 1000);

    stream_on = 1;
    worst_ps = 0;
    crossed = 0;
    fork
      for (int i = 0; stream_on; i++) begin
        send_read(stream[i % 32]);
      end
      begin
        // let the queue fill with hits to row 0
        while (!(l2_req_valid && !l2_req_ready)) begin
          @(posedge core_clk);
        end
        for (int k = 0; k < TARGETS; k++) begin
          // Send the first read at a random point of the refresh interval.
          // Send the others 100 and 125 ns ahead of the next PC0 REFab. The
          // port takes them some 50 ns later, too late to be the oldest entry
          // at that REFab, so they wait for the one after it, which is the
          // longest wait that the rule allows.
          if (k < RANDOM_TARGETS) begin
            delay_ps = longint'($urandom_range(0, 1000)) * refresh_ps / 1000;
          end else begin
            delay_ps = refab_ps[0][$] + refresh_ps - 100000 - 25000 * (k - RANDOM_TARGETS) - time_ps();
            while (delay_ps < 0) begin
              delay_ps += refresh_ps;
            end
          end
          #(delay_ps * 1ps);
          send_timed(0, sector_at(0, 0, 0, 1, 5 * k + 3), 32'h0, id);
          wait_answer(id, 3 * refresh_ps, waited_ps);
          if (waited_ps < 0) begin
            report_error($sformatf("read of row 1 behind the row 0 stream not answered in %0d ns",
                                   3 * refresh_ps / 1000));
            break;
          end
          refabs = refabs_between(0, accept_ps_of[id], answer_ps_of[id]);
          if (refabs != 0) begin
            crossed++;
          end
          if (waited_ps > worst_ps) begin
            worst_ps = waited_ps;
          end
          $display("[%0.2f us] read %0d of row 1 answered after %0d ns across %0d PC0 REFabs", now_us(), k,
                   waited_ps / 1000, refabs);
          if (waited_ps > bound_ps) begin
            report_error($sformatf("read of row 1 waited %0d ns behind the stream, bound %0d ns", waited_ps / 1000,
                                   bound_ps / 1000));
          end
        end
        stream_on = 0;
      end
    join
    wait_drain();
    $display("oldest row bound: worst wait %0d ns, bound %0d ns, %0d of %0d reads waited across a REFab",
             worst_ps / 1000, bound_ps / 1000, crossed, TARGETS);
    if (crossed < 2) begin
      report_error($sformatf("only %0d reads of row 1 waited across a REFab, at least 2 needed", crossed));
    end
  endtask

  // ---------------------------------------------------------------
  // test 2: writes and partial writes queued across REFabs

  // columns 0 to 7 of every bank of both pseudo-channels, on rows 0 and 1
  task automatic make_pool(int rows);
    traffic_pool.delete();
    for (int row = 0; row < rows; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int group = 0; group < 4; group++) begin
          for (int column = 0; column < 8; column++) begin
            for (int pc = 0; pc < 2; pc++) begin
              traffic_pool.push_back(sector_at(pc, group, bank, row, column));
            end
          end
        end
      end
    end
  endtask

  task automatic test_writes_across_refresh();
    longint start_ps;
    int     refabs;
    int     longest;
    localparam int INTERVALS = 3;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    make_pool(2);
    warm(traffic_pool);
    $display("[%0.2f us] warm-up done, %0d sectors", now_us(), traffic_pool.size());

    // mostly row 0, so that most banks are kept open on one row at each REFab
    for (int i = 0; i < 256; i++) begin
      traffic_pool.push_back(traffic_pool[i]);
      traffic_pool.push_back(traffic_pool[i]);
    end
    traffic_write_percent = 60;
    traffic_on = 1;
    start_ps = time_ps();
    fork
      run_traffic();
      begin
        while (refabs_between(0, start_ps, time_ps()) < INTERVALS) begin
          @(posedge core_clk);
        end
        repeat (200) @(posedge core_clk);
        traffic_on = 0;
      end
    join
    wait_drain();
    refabs = refabs_between(0, start_ps, time_ps());
    longest = longest_reopening(0, start_ps, timing_fast);
    $display("[%0.2f us] mixed traffic over %0d PC0 REFabs, %0d reads and %0d writes, longest ACT run at tRFC end %0d",
             now_us(), refabs, l2_read_count, l2_write_count, longest);
    if (longest < 4) begin
      report_error($sformatf("no REFab was followed by 4 or more ACTs at tRRD, longest run %0d", longest));
    end

    // read every sector back
    make_pool(2);
    warm(traffic_pool);
    $display("[%0.2f us] %0d sectors read back", now_us(), traffic_pool.size());
  endtask

  // ---------------------------------------------------------------
  // test 3: a rate change, a DFI reset or a core reset during the reopening

  // Offer a write and a read of one sector as soon as the request on offer
  // is taken, and check that both are answered. The scoreboard checks the
  // read data.
  task automatic access_after(string event_name, logic [42:0] sector, longint event_ps);
    logic [19:0] write_id;
    logic [19:0] read_id;
    longint      waited_ps;
    while (presenting) begin
      @(posedge core_clk);
    end
    send_timed(1, sector, 32'hFFFF_0FF0, write_id);
    send_timed(0, sector, 32'h0, read_id);
    wait_answer(read_id, 64'd40000000, waited_ps);
    if (waited_ps < 0 || !answer_ps_of.exists(write_id)) begin
      report_error($sformatf("write and read of sector %h after the %s not answered", sector, event_name));
    end else begin
      $display("[%0.2f us] write and read of sector %h after the %s: taken %0d ns after it, read answered in %0d ns",
               now_us(), sector, event_name, (accept_ps_of[write_id] - event_ps) / 1000, waited_ps / 1000);
    end
  endtask

  // Offsets from PC0's REFab as the PHY samples it. The reopening ACTs wait
  // in the command FIFO until tRFC (280 ns) after it, and the CTRL write
  // reaches the rate controller some 40 ns after it starts.
  localparam int ROUNDS = 4;
  int offsets_ns [ROUNDS] = '{10, 100, 200, 265};

  task automatic test_refresh_window(string kind);
    logic [42:0] sector;
    logic [31:0] status;
    bit          seen;
    bit          target;
    int          offset_ns;
    longint      refresh_ps;
    longint      event_ps;
    longint      since_ps;
    longint      rfc_ps;
    int          longest;
    logic [42:0] full_pool [$];

    axi_latency_min = 8;
    axi_latency_max = 40;
    axi_ready_percent = 90;
    bring_up();
    make_pool(1);
    warm(traffic_pool);
    refresh_ps = longint'(timing_fast.refi) * dfi_period_ps(0);
    traffic_write_percent = 40;

    for (int round = 0; round < ROUNDS; round++) begin
      offset_ns = offsets_ns[round] + $urandom_range(0, 8);
      traffic_on = 1;
      fork
        run_traffic();
        begin
          repeat (300) @(posedge core_clk);
          wait_refab(2 * refresh_ps, seen);
        end
      join_any
      if (!seen) begin
        report_error($sformatf("no PC0 REFab within two tREFI in round %0d", round));
      end
      #(offset_ns * 1ns);
      #($urandom_range(0, 900) * 1ps);
      event_ps = time_ps();
      sector = traffic_pool[$urandom_range(0, traffic_pool.size() - 1)];

      case (kind)
        "rate change": begin
          target = round % 2 == 0;
          stop_traffic(0);
          $display("[%0.2f us] round %0d: rate change to %s %0d ns after the PC0 REFab", now_us(), round,
                   target ? "slow" : "fast", offset_ns);
          u_apb.write(REG_CTRL, {31'h0, target});
          access_after("rate change", sector, event_ps);
          rate_change_wait(target, round);
        end
        "DFI reset": begin
          dfi_rst_n = 0;
          stop_traffic(0);
          $display("[%0.2f us] round %0d: DFI reset %0d ns after the PC0 REFab", now_us(), round, offset_ns);
          #($urandom_range(20000, 40000) * 1ps);
          @(negedge core_clk);
          dfi_rst_n = 1;
          access_after("DFI reset", sector, event_ps);
        end
        default: begin
          core_rst_n = 0;
          stop_traffic(1);
          $display("[%0.2f us] round %0d: core reset %0d ns after the PC0 REFab", now_us(), round, offset_ns);
          #($urandom_range(20000, 40000) * 1ps);
          core_rst_n = 1;
          access_after("core reset", sector, event_ps);
        end
      endcase
      wait_drain();
    end

    // Run the traffic across one more PC0 REFab, so that a reopening after
    // the last event is sent in full and its banks are used. Offer PC0
    // sectors only: a nearly full PC1 queue holds the port for both
    // pseudo-channels, and PC0 can then reach its REF with no entry waiting
    // and reopen nothing. Which queue is fuller there depends on the refresh
    // phase against the traffic.
    full_pool = traffic_pool;
    traffic_pool = traffic_pool.find(s) with (s[0] == 1'b0);
    $display("[%0.2f us] PC0 traffic only, %0d sectors, until one more PC0 REFab", now_us(), traffic_pool.size());
    traffic_on = 1;
    since_ps = time_ps();
    fork
      run_traffic();
      begin
        wait_refab(2 * refresh_ps, seen);
        rfc_ps = longint'(phy_rate[0] ? timing_slow.rfc : timing_fast.rfc) * dfi_period_ps(0);
        #(rfc_ps * 1ps);
        repeat (300) @(posedge core_clk);
        traffic_on = 0;
      end
    join
    wait_drain();
    longest = longest_reopening(0, since_ps, phy_rate[0] ? timing_slow : timing_fast);
    $display("[%0.2f us] traffic across one more PC0 REFab, longest ACT run at tRFC end %0d", now_us(), longest);
    if (!seen || longest < 4) begin
      report_error($sformatf("no reopening of 4 or more ACTs after the last %s, longest run %0d", kind, longest));
    end

    // read the pool back
    traffic_pool = full_pool;
    warm(traffic_pool);
    status_read(status);
    if (status[6:2] != 5'b00111) begin
      report_error($sformatf("STATUS %h at the end, expected no reset, init done and both groups complete", status));
    end
    $display("[%0.2f us] %0d rounds done, pool read back, STATUS %h", now_us(), ROUNDS, status);
  endtask

  // ---------------------------------------------------------------
  // test 4: a row-local stream over 2,048 sectors

  // This bench built against the RTL of release 1.0 (commit 26344d0, TQ_DEPTH
  // 28) gave this figure with +test=stream_2048 +seed=26 +period_ns=0.909.
  localparam real RELEASE_10_HITS_PER_CYCLE = 0.6301;
  localparam int  STREAM_SECTORS = 2048;
  localparam int  STREAM_INTERVALS = 2;

  task automatic test_stream();
    logic [42:0] warm_list [$];
    longint      window_cycles [2];
    int unsigned window_responses [2];
    longint      window_ps [2];
    longint      end_ps;
    int unsigned axi_reads_before;
    int          first;
    bit          stream_on;
    bit          formed;
    real         value;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    for (int i = 0; i < STREAM_SECTORS; i++) begin
      warm_list.push_back(43'(i));
    end
    warm(warm_list);
    $display("[%0.2f us] warm-up done, %0d sectors", now_us(), STREAM_SECTORS);

    axi_reads_before = axi_read_count;
    stream_on = 1;
    formed = 0;
    fork
      for (int i = 0; stream_on; i++) begin
        send_read(43'(i % STREAM_SECTORS));
      end
      begin
        while (!(l2_req_valid && !l2_req_ready)) begin
          @(posedge core_clk);
        end
        first = refab_ps[0].size();
        for (int k = 0; k < 2; k++) begin
          while (refab_ps[0].size() <= first + k * STREAM_INTERVALS && time_ps() < 64'd60000000) begin
            @(negedge core_clk);
          end
          if (refab_ps[0].size() <= first + k * STREAM_INTERVALS) begin
            report_error("PC0 REFabs missing during the stream");
            break;
          end
          end_ps = refab_ps[0][first + k * STREAM_INTERVALS] + longint'(timing_fast.rfc) * dfi_period_ps(0);
          while (time_ps() < end_ps) begin
            @(negedge core_clk);
          end
          window_cycles[k] = core_cycle;
          window_responses[k] = response_count;
          window_ps[k] = time_ps();
          count_gaps = k == 0;
          formed = k == 1;
        end
        stream_on = 0;
      end
    join
    wait_drain();
    if (axi_read_count != axi_reads_before) begin
      report_error($sformatf("%0d AXI reads during the stream of hits", axi_read_count - axi_reads_before));
    end
    if (!formed) begin
      return;
    end
    if (offered_gaps != 0) begin
      report_error($sformatf("stream not offered in %0d cycles of the window", offered_gaps));
    end
    if (refabs_between(0, window_ps[0], window_ps[1]) != STREAM_INTERVALS
        || refabs_between(1, window_ps[0], window_ps[1]) != STREAM_INTERVALS) begin
      report_error($sformatf("window holds %0d PC0 and %0d PC1 REFabs, %0d expected",
                             refabs_between(0, window_ps[0], window_ps[1]),
                             refabs_between(1, window_ps[0], window_ps[1]), STREAM_INTERVALS));
    end
    value = real'(window_responses[1] - window_responses[0]) / real'(window_cycles[1] - window_cycles[0]);
    $display("stream of %0d sectors: %0d hits in %0d core cycles over %0d tREFI", STREAM_SECTORS,
             window_responses[1] - window_responses[0], window_cycles[1] - window_cycles[0], STREAM_INTERVALS);
    $display("FIGURE stream_2048_hits_per_cycle %0.4f", value);
    $display("stream of %0d sectors: %0.4f hits per core cycle, release 1.0 gave %0.4f", STREAM_SECTORS, value,
             RELEASE_10_HITS_PER_CYCLE);
    if (value < RELEASE_10_HITS_PER_CYCLE) begin
      report_error($sformatf("stream slower than release 1.0: %0.4f against %0.4f hits per core cycle", value,
                             RELEASE_10_HITS_PER_CYCLE));
    end
  endtask

  // ---------------------------------------------------------------
  // Release 1.2: tests of the four-activate window (tFAW)

  localparam logic [11:0] REG_SLOW_REF  = 12'h02C;
  localparam logic [11:0] REG_UNMAPPED  = 12'h030;
  localparam logic [11:0] REG_AFTER     = 12'h038;
  localparam int          REOPEN_BANKS  = 16;

  // DFI cycles from the first of n ACTs to the last, each at the earliest
  // time that tRRD and a fixed tFAW allow
  function automatic longint model_span(int n, int rrd, int faw);
    longint t [$];
    longint next;
    for (int j = 0; j < n; j++) begin
      next = j == 0 ? 0 : t[j - 1] + rrd;
      if (j >= 4 && t[j - 4] + faw > next) begin
        next = t[j - 4] + faw;
      end
      t.push_back(next);
    end
    return n == 0 ? 0 : t[n - 1];
  endfunction

  // The reopening after REFab r of pseudo-channel p: the ACTs after the REFab
  // and before the next RD or WR. Each is compared with the earliest time
  // that tRFC, tRRD and the window allow, with the tFAW that each earlier ACT
  // of the reopening loaded, or a fixed tFAW when fixed_faw >= 0.
  //
  // While a TFAW update is in flight the loaded value is not known from the
  // pins. The copy changes once, so the reopening ACTs before some switch
  // point loaded the old value and the others the new one. Every switch
  // point is tried, and the ACTs must fit at least one of them exactly
  // (switch_first to switch_last, -1 when none fits).
  typedef struct {
    int     count;
    int     first;
    int     early;
    int     late;
    int     at_limit;
    bit     slow;
    longint offset;
    longint span;
    string  gaps;
    string  windows;
    bit     uncertain;
    int     switch_first;
    int     switch_last;
  } reopening_t;

  // tFAW that ACT k, at the given place in its reopening, loaded
  function automatic int held_faw(int p, int k, int place, int switch_at);
    return place < switch_at ? act_faw_old[p][k] : act_faw_new[p][k];
  endfunction

  function automatic reopening_t reopening_of(int p, int r, int fixed_faw);
    reopening_t o;
    reopening_t fit;
    o = reopening_at(p, r, fixed_faw, 0);
    o.uncertain = 0;
    o.switch_first = 0;
    o.switch_last = 0;
    if (fixed_faw >= 0 || o.count <= 4) begin
      return o;
    end
    for (int j = 0; j < o.count - 4; j++) begin
      if (act_faw_old[p][o.first + j] != act_faw_new[p][o.first + j]) begin
        o.uncertain = 1;
      end
    end
    if (!o.uncertain) begin
      return o;
    end

    // try every switch point, keep the first that fits
    o.switch_first = -1;
    o.switch_last = -1;
    for (int s = o.count - 4; s >= 0; s--) begin
      fit = reopening_at(p, r, fixed_faw, s);
      if (fit.early == 0 && fit.late == 0) begin
        if (o.switch_last < 0) begin
          o.switch_last = s;
        end
        o.switch_first = s;
        fit.uncertain = 1;
        fit.switch_first = o.switch_first;
        fit.switch_last = o.switch_last;
        o = fit;
      end
    end
    return o;
  endfunction

  function automatic reopening_t reopening_at(int p, int r, int fixed_faw, int switch_at);
    reopening_t o;
    longint     refab;
    longint     stop;
    longint     period;
    longint     expected;
    longint     held;
    timing_t    timing;
    int         acts [$];
    int         in_window;
    longint     window_end;
    o.count = 0;
    o.first = -1;
    o.early = 0;
    o.late = 0;
    o.at_limit = 0;
    o.slow = 0;
    o.offset = -1;
    o.span = 0;
    o.gaps = "";
    o.windows = "";
    refab = refab_ps[p][r];
    stop = r + 1 < refab_ps[p].size() ? refab_ps[p][r + 1] : 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (col_ps[p][i]) begin
      if (col_ps[p][i] > refab) begin
        if (col_ps[p][i] < stop) begin
          stop = col_ps[p][i];
        end
        break;
      end
    end
    foreach (act_ps[p][k]) begin
      if (act_ps[p][k] > refab && act_ps[p][k] < stop) begin
        acts.push_back(k);
      end
    end
    o.count = acts.size();
    if (o.count == 0) begin
      return o;
    end
    o.first = acts[0];
    o.slow = act_rate[p][acts[0]];
    period = period_of(o.slow);
    timing = o.slow ? timing_slow : timing_fast;
    o.offset = (act_ps[p][acts[0]] - refab) / period;
    o.span = (act_ps[p][acts[o.count - 1]] - act_ps[p][acts[0]]) / period;
    for (int j = 0; j < o.count; j++) begin
      if (j == 0) begin
        expected = refab + longint'(timing.rfc) * period;
      end else begin
        expected = act_ps[p][acts[j - 1]] + longint'(timing.rrd) * period;
        if (j > 1) begin
          o.gaps = {o.gaps, " "};
        end
        o.gaps = {o.gaps, $sformatf("%0d", (act_ps[p][acts[j]] - act_ps[p][acts[j - 1]]) / period)};
      end
      if (j >= 4) begin
        held = fixed_faw >= 0 ? fixed_faw : held_faw(p, acts[j - 4], j - 4, switch_at);
        if (act_ps[p][acts[j - 4]] + held * period > expected) begin
          expected = act_ps[p][acts[j - 4]] + held * period;
        end
        if (act_ps[p][acts[j]] - act_ps[p][acts[j - 4]] == held * period) begin
          o.at_limit++;
        end
      end
      if (act_ps[p][acts[j]] < expected) begin
        o.early++;
      end else if (act_ps[p][acts[j]] > expected) begin
        o.late++;
      end
    end
    // ACTs in each tFAW window from the first ACT, with the first ACT's tFAW
    held = fixed_faw >= 0 ? fixed_faw : held_faw(p, acts[0], 0, switch_at);
    if (held == 0) begin
      o.windows = "no window";
    end else begin
      window_end = act_ps[p][acts[0]] + held * period;
      in_window = 0;
      foreach (acts[j]) begin
        while (act_ps[p][acts[j]] >= window_end) begin
          o.windows = {o.windows, $sformatf("%0d ", in_window)};
          in_window = 0;
          window_end += held * period;
        end
        in_window++;
      end
      o.windows = {o.windows, $sformatf("%0d", in_window)};
    end
    return o;
  endfunction

  // Check the reopening after REFab r of pseudo-channel p: want_count ACTs,
  // each at the earliest time that the rules allow, want_span DFI cycles from
  // the first to the last (-1: any). Returns the reopening.
  function automatic reopening_t check_reopening(int p, int r, int fixed_faw, int want_count, longint want_span,
                                                 string label);
    reopening_t o;
    string      rule;
    o = reopening_of(p, r, fixed_faw);
    rule = fixed_faw >= 0 ? $sformatf("tFAW %0d", fixed_faw) : "the tFAW each ACT held";
    $display("[%0.2f us] %s: PC%0d REFab at %0.3f us, %0d reopening ACTs (%s), the first %0d DFI cycles after the REFab (tRFC %0d), span %0d DFI cycles, gaps %s, per tFAW window %s, %0d held by the window",
             now_us(), label, p, real'(refab_ps[p][r]) / 1.0e6, o.count, o.slow ? "slow" : "fast", o.offset,
             o.slow ? timing_slow.rfc : timing_fast.rfc, o.span, o.gaps, o.windows, o.at_limit);
    if (o.count != want_count) begin
      report_error($sformatf("%s: PC%0d REFab at %0d ps was followed by %0d reopening ACTs, %0d expected", label, p,
                             refab_ps[p][r], o.count, want_count));
    end
    if (o.early != 0 || o.late != 0) begin
      report_error($sformatf("%s: PC%0d reopening after the REFab at %0d ps: %0d ACTs earlier and %0d later than tRFC, tRRD and %s allow (gaps %s)",
                             label, p, refab_ps[p][r], o.early, o.late, rule, o.gaps));
    end
    if (want_span >= 0 && o.span != want_span) begin
      report_error($sformatf("%s: PC%0d reopening after the REFab at %0d ps spans %0d DFI cycles, %0d expected",
                             label, p, refab_ps[p][r], o.span, want_span));
    end
    return o;
  endfunction

  // row 0 of all 16 banks of both pseudo-channels, 1,024 sectors, in an order
  // that visits every bank in turn, so that every bank is open on row 0 at
  // each REFab and the reopening sends 16 ACTs. The reads are offered one
  // in every ROW_STREAM_GAP + 1 core cycles: a REFab reopens only if some
  // entry can be picked as a miss in its cycle, and a read stream at full
  // rate can leave every read waiting for its read credit then.
  logic [42:0] row_stream [$];
  bit          row_stream_on;
  int          row_stream_writes = 4;

  task automatic make_row_stream();
    row_stream.delete();
    for (int column = 0; column < 32; column++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int group = 0; group < 4; group++) begin
          for (int pc = 0; pc < 2; pc++) begin
            row_stream.push_back(sector_at(pc, group, bank, 0, column));
          end
        end
      end
    end
  endtask

  task automatic run_row_stream();
    for (int i = 0; row_stream_on; i++) begin
      if (row_stream_writes != 0 && (i / 2) % row_stream_writes == row_stream_writes - 1) begin
        send(make_request(1, row_stream[i % row_stream.size()], random_mask()));
      end else begin
        send_read(row_stream[i % row_stream.size()]);
      end
    end
  endtask

  // wait for the next REFab of one pseudo-channel, return its index or -1
  task automatic next_refab(int p, longint limit_ps, output int index);
    int     count;
    longint start;
    count = refab_ps[p].size();
    start = time_ps();
    while (refab_ps[p].size() == count && time_ps() - start < limit_ps) begin
      @(posedge core_clk);
    end
    index = refab_ps[p].size() != count ? count : -1;
  endtask

  function automatic longint refresh_interval_ps();
    return longint'(phy_rate[0] ? timing_slow.refi : timing_fast.refi) * dfi_period_ps(0);
  endfunction

  // wait past the reopening of REFab r of pseudo-channel p: tRFC and 400
  // DFI cycles after it
  task automatic pass_reopening(int p, int r);
    longint until_ps;
    until_ps = refab_ps[p][r] + longint'((phy_rate[p] ? timing_slow.rfc : timing_fast.rfc) + 400) * dfi_period_ps(p);
    while (time_ps() < until_ps) begin
      @(posedge core_clk);
    end
  endtask

  // wait until both pseudo-channels have passed n more REFabs and their reopenings
  task automatic pass_refabs(int n, string label);
    int first [2];
    int index;
    for (int p = 0; p < 2; p++) begin
      first[p] = refab_ps[p].size();
    end
    for (int p = 0; p < 2; p++) begin
      while (refab_ps[p].size() < first[p] + n) begin
        next_refab(p, 2 * refresh_interval_ps(), index);
        if (index < 0) begin
          report_error($sformatf("%s: PC%0d REFab missing", label, p));
          return;
        end
      end
      pass_reopening(p, refab_ps[p].size() - 1);
    end
  endtask

  // Wait until each pseudo-channel has had `want` full reopenings (16 ACTs
  // before the first RD or WR) from now on, within max_refabs REFabs, and
  // check each against the rules (fixed_faw: see reopening_of; want_span -1:
  // any). A REFab at whose cycle no entry can be picked as a miss reopens
  // nothing (specification, "Reopening after refresh"), and the read stream
  // can leave every read waiting for its read credit then; such REFabs are
  // counted and passed over. The first full reopening of PC0 is returned.
  task automatic full_reopenings(int want, int max_refabs, int fixed_faw, longint want_span, string label,
                                 output reopening_t first_full);
    int         full [2];
    int         other [2];
    int         next_r [2];
    reopening_t o;
    for (int p = 0; p < 2; p++) begin
      full[p] = 0;
      other[p] = 0;
      next_r[p] = refab_ps[p].size();
    end
    first_full.count = 0;
    for (int round = 0; round < max_refabs && (full[0] < want || full[1] < want); round++) begin
      pass_refabs(1, label);
      for (int p = 0; p < 2; p++) begin
        for (; next_r[p] < refab_ps[p].size(); next_r[p]++) begin
          o = reopening_of(p, next_r[p], fixed_faw);
          if (o.count == REOPEN_BANKS && full[p] < want) begin
            o = check_reopening(p, next_r[p], fixed_faw, REOPEN_BANKS, want_span, label);
            if (p == 0 && full[p] == 0) begin
              first_full = o;
            end
            full[p]++;
          end else if (o.count != REOPEN_BANKS) begin
            other[p]++;
            $display("[%0.2f us] %s: PC%0d REFab at %0.3f us reopened nothing: %0d ACTs before the first RD or WR",
                     now_us(), label, p, real'(refab_ps[p][next_r[p]]) / 1.0e6, o.count);
          end
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (full[p] < want) begin
        report_error($sformatf("%s: PC%0d had %0d full reopenings in %0d REFabs, %0d wanted", label, p, full[p],
                               full[p] + other[p], want));
      end
    end
  endtask

  // Write TFAW, check that the pins took the write, and wait until the DFI
  // copy must hold the value.
  task automatic write_tfaw(logic [31:0] value);
    int unsigned writes;
    writes = tfaw_writes;
    u_apb.write(REG_TFAW, value);
    if (tfaw_writes == writes || tfaw_apb != value[15:0]) begin
      report_error($sformatf("TFAW write of %h not taken at the APB pins (TFAW model %h)", value, tfaw_apb));
    end
    while (!copy_settled()) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void print_faw_summary();
    for (int p = 0; p < 2; p++) begin
      $display("tFAW monitor: PC%0d %0d ACTs, %0d judged against the fourth ACT back (%0d across a rate change), %0d exactly at tFAW, least slack %0d DFI cycles, %0d violations",
               p, act_ps[p].size(), faw_windows[p], faw_across_rate[p], faw_at_limit[p],
               faw_windows[p] != 0 ? faw_min_slack[p] : 0, faw_violations[p]);
    end
    $display("FIGURE tfaw_windows %0d+%0d judged, %0d+%0d at tFAW", faw_windows[0], faw_windows[1], faw_at_limit[0],
             faw_at_limit[1]);
  endfunction

  // stream of row-0 reads over both pseudo-channels after the bring-up
  task automatic start_row_stream();
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    make_row_stream();
    warm(row_stream);
    $display("[%0.2f us] warm-up done, %0d sectors on row 0 of every bank", now_us(), row_stream.size());
  endtask

  // ---------------------------------------------------------------
  // tfaw_register: TFAW at 0x034, its reset value, write and read, byte
  // strobes, 0x030 and 0x038 unmapped, FAST_REF and SLOW_REF as in release 1.1

  task automatic expect_read(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    logic        error;
    u_apb.transfer(0, address, 32'h0, 4'h0, 3'b001, data, error);
    if (error) begin
      report_error($sformatf("%s: read at %h answered with pslverr, expected %h under mask %h", what, address,
                             expected, mask));
    end else if ((data & mask) != (expected & mask)) begin
      report_error($sformatf("%s: read at %h gave %h, expected %h under mask %h", what, address, data, expected,
                             mask));
    end else begin
      $display("[%0.2f us] %s: read at %h gave %h", now_us(), what, address, data);
    end
  endtask

  task automatic strobe_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [2:0] protection,
                              bit expect_error, string what);
    logic [31:0] unused;
    logic        error;
    u_apb.transfer(1, address, data, strobe, protection, unused, error);
    if (error != expect_error) begin
      report_error($sformatf("%s: write %h strobe %b to %h answered with pslverr %0d, %0d expected", what, data, strobe,
                             address, error, expect_error));
    end
  endtask

  task automatic test_tfaw_register();
    logic [31:0] data;
    logic        error;
    reopening_t  o;

    bring_up();
    expect_read(REG_TFAW, 32'hFFFF_FFFF, TFAW_RESET, "TFAW reset value");
    for (int i = 0; i < 12; i++) begin
      if (i != 1) begin
        expect_read(12'(4 * i), 32'hFFFF_FFFF, RESET_VALUE[i], "release 1.1 register reset value");
      end
    end

    // whole word
    write_tfaw(32'h0000_1A2B);
    expect_read(REG_TFAW, 32'hFFFF_FFFF, 32'h0000_1A2B, "TFAW write and read");

    // byte strobes: [7:0] fast, [15:8] slow
    strobe_write(REG_TFAW, 32'hFFFF_FF5C, 4'b0001, 3'b001, 0, "TFAW fast byte");
    expect_read(REG_TFAW, 32'h0000_FFFF, 32'h0000_1A5C, "TFAW after a write of byte 0");
    strobe_write(REG_TFAW, 32'hFFFF_3DFF, 4'b0010, 3'b001, 0, "TFAW slow byte");
    expect_read(REG_TFAW, 32'h0000_FFFF, 32'h0000_3D5C, "TFAW after a write of byte 1");
    strobe_write(REG_TFAW, 32'hFFFF_FFFF, 4'b1100, 3'b001, 0, "TFAW bytes 2 and 3");
    expect_read(REG_TFAW, 32'h0000_FFFF, 32'h0000_3D5C, "TFAW after a write of bytes 2 and 3");
    strobe_write(REG_TFAW, 32'h0000_0000, 4'b0000, 3'b001, 0, "TFAW no byte");
    expect_read(REG_TFAW, 32'h0000_FFFF, 32'h0000_3D5C, "TFAW after a write with no strobe");
    u_apb.transfer(0, REG_TFAW, 32'h0, 4'h0, 3'b001, data, error);
    $display("[%0.2f us] TFAW [31:16] read %h after a write of ones there (no field)", now_us(), data[31:16]);

    // an unprivileged write is refused and changes nothing
    strobe_write(REG_TFAW, 32'h0000_0101, 4'b1111, 3'b000, 1, "TFAW unprivileged");
    expect_read(REG_TFAW, 32'h0000_FFFF, 32'h0000_3D5C, "TFAW after an unprivileged write");

    // 0x030 stays unmapped, and so is 0x038 after TFAW
    u_apb.transfer(0, REG_UNMAPPED, 32'h0, 4'h0, 3'b001, data, error);
    if (!error) begin
      report_error($sformatf("read at 030 answered %h without pslverr: 030 must stay unmapped", data));
    end
    strobe_write(REG_UNMAPPED, 32'h0000_0101, 4'b1111, 3'b001, 1, "0x030 unmapped");
    u_apb.transfer(0, REG_AFTER, 32'h0, 4'h0, 3'b001, data, error);
    if (!error) begin
      report_error($sformatf("read at 038 answered %h without pslverr: 038 must be unmapped", data));
    end
    strobe_write(REG_AFTER, 32'h0000_0101, 4'b1111, 3'b001, 1, "0x038 unmapped");
    expect_read(REG_TFAW, 32'h0000_FFFF, 32'h0000_3D5C, "TFAW after writes to 030 and 038");
    for (int i = 4; i < 12; i++) begin
      expect_read(12'(4 * i), 32'hFFFF_FFFF, RESET_VALUE[i], "timing register after writes to 030 and 038");
    end

    // FAST_REF and SLOW_REF as in release 1.1: [31:24] reads 0 and is not tFAW
    strobe_write(REG_FAST_REF, RESET_VALUE[7] | 32'hFF00_0000, 4'b1111, 3'b001, 0, "FAST_REF");
    strobe_write(REG_SLOW_REF, RESET_VALUE[11] | 32'hFF00_0000, 4'b1111, 3'b001, 0, "SLOW_REF");
    expect_read(REG_FAST_REF, 32'hFFFF_FFFF, RESET_VALUE[7], "FAST_REF after a write of ones to [31:24]");
    expect_read(REG_SLOW_REF, 32'hFFFF_FFFF, RESET_VALUE[11], "SLOW_REF after a write of ones to [31:24]");
    expect_read(REG_TFAW, 32'h0000_FFFF, 32'h0000_3D5C, "TFAW after writes to FAST_REF and SLOW_REF");

    // apb_rst_n resets TFAW; the DFI copy keeps its value until the next write
    apb_rst_n = 0;
    #100;
    apb_rst_n = 1;
    #200;
    expect_read(REG_TFAW, 32'hFFFF_FFFF, TFAW_RESET, "TFAW after an APB reset");

    // Check the kept copy on the reopening, which binds at the fast byte
    // written before the reset (0x5C). No APB write may come first, because
    // every register update copies the reset value across.
    start_row_stream();
    row_stream_on = 1;
    fork
      run_row_stream();
      begin
        #1us;
        full_reopenings(1, 4, 8'h5C, model_span(REOPEN_BANKS, timing_fast.rrd, 8'h5C), "kept after an APB reset", o);
        $display("FIGURE kept_after_apb_reset span_cycles %0d gaps %s", o.span, o.gaps);
        row_stream_on = 0;
      end
    join
    wait_drain();
    write_tfaw(TFAW_RESET);
    $display("[%0.2f us] TFAW written back to %h", now_us(), TFAW_RESET);
  endtask

  // ---------------------------------------------------------------
  // tfaw_reopen: the reopening after REFab with the window binding, at the
  // reset values: 16 ACTs, 4 in each 13-cycle window, 45 DFI cycles in place
  // of 30

  localparam int REOPEN_REFABS = 3;

  task automatic test_tfaw_reopen();
    reopening_t o;
    int         first [2];
    int         checked;
    int         empty;
    bring_up();
    start_row_stream();
    row_stream_on = 1;
    fork
      run_row_stream();
      begin
        #1us;
        for (int p = 0; p < 2; p++) begin
          first[p] = refab_ps[p].size();
        end
        full_reopenings(REOPEN_REFABS, REOPEN_REFABS + 4, -1, model_span(REOPEN_BANKS, timing_fast.rrd, 13),
                        "tfaw_reopen", o);
        row_stream_on = 0;
      end
    join
    wait_drain();
    // every full reopening: 4 ACTs in each 13-cycle window
    checked = 0;
    empty = 0;
    for (int p = 0; p < 2; p++) begin
      for (int r = first[p]; r < refab_ps[p].size(); r++) begin
        o = reopening_of(p, r, -1);
        if (o.count != REOPEN_BANKS) begin
          empty++;
          continue;
        end
        if (o.windows != "4 4 4 4") begin
          report_error($sformatf("PC%0d reopening after the REFab at %0d ps: %s ACTs per 13-cycle window, 4 4 4 4 expected",
                                 p, refab_ps[p][r], o.windows));
        end
        if (checked == 0) begin
          $display("FIGURE reopen_acts %0d span_cycles %0d gaps %s", o.count, o.span, o.gaps);
          $display("FIGURE reopen_per_window %s", o.windows);
        end
        checked++;
      end
    end
    $display("[%0.2f us] %0d full reopenings checked, 16 ACTs in %0d DFI cycles each (release 1.1: %0d), %0d REFabs reopened nothing",
             now_us(), checked, model_span(REOPEN_BANKS, timing_fast.rrd, 13), model_span(REOPEN_BANKS, timing_fast.rrd, 0),
             empty);
  endtask

  // ---------------------------------------------------------------
  // tfaw_demand: an on-demand ACT stream across the 16 banks. Each read goes
  // to a bank whose open row is another, so each needs PRE and ACT. At the
  // reset tFAW the stream's ACTs come too far apart for the window to bind
  // often; with tFAW raised to DEMAND_FAW fast the window holds most of them.

  localparam int DEMAND_ROWS  = 8;
  localparam int DEMAND_READS = 640;
  localparam int DEMAND_FAW   = 80;

  // index of the first RD or WR after each REFab of a pseudo-channel
  function automatic bit in_reopening(int p, int k);
    longint refab;
    refab = -1;
    foreach (refab_ps[p][r]) begin
      if (refab_ps[p][r] < act_ps[p][k]) begin
        refab = refab_ps[p][r];
      end
    end
    if (refab < 0) begin
      return 0;
    end
    foreach (col_ps[p][i]) begin
      if (col_ps[p][i] > refab) begin
        return act_ps[p][k] < col_ps[p][i];
      end
    end
    return 1;
  endfunction

  // Run reads over the list and judge the on-demand ACTs they cause: ACT n
  // against ACT n-4, both of this stream, neither of a reopening.
  task automatic demand_phase(logic [42:0] list [$], int faw, string label, output int at_limit, output int windows);
    int     acts_before [2];
    bit     reopening [$];
    bit [15:0] bank_mask;
    longint start_ps;
    longint end_ps;
    longint most;
    int     n_acts;
    at_limit = 0;
    windows = 0;
    for (int p = 0; p < 2; p++) begin
      acts_before[p] = act_ps[p].size();
    end
    start_ps = time_ps();
    for (int i = 0; i < DEMAND_READS; i++) begin
      send_read(list[i % list.size()]);
    end
    wait_drain();
    end_ps = time_ps();
    for (int p = 0; p < 2; p++) begin
      int p_limit;
      int p_windows;
      p_limit = 0;
      p_windows = 0;
      bank_mask = '0;
      most = 0;
      reopening.delete();
      for (int n = acts_before[p]; n < act_ps[p].size(); n++) begin
        reopening.push_back(in_reopening(p, n));
        bank_mask[act_bank[p][n]] = 1;
      end
      for (int n = acts_before[p] + 4; n < act_ps[p].size(); n++) begin
        bit skip;
        skip = n - 4 < faw_first[p] || act_rate[p][n] != act_rate[p][n - 4];
        for (int j = n - 4; j <= n; j++) begin
          skip |= reopening[j - acts_before[p]];
        end
        if (skip) begin
          continue;
        end
        p_windows++;
        if (act_ps[p][n] - act_ps[p][n - 4] == longint'(act_faw[p][n - 4]) * period_of(act_rate[p][n - 4])) begin
          p_limit++;
        end
      end
      n_acts = act_ps[p].size() - acts_before[p];
      $display("[%0.2f us] %s: PC%0d %0d ACTs over %0d banks in %0d ns (one per %0.1f DFI cycles), %0d windows of on-demand ACTs judged, %0d exactly at tFAW %0d",
               now_us(), label, p, n_acts, $countones(bank_mask), (end_ps - start_ps) / 1000,
               n_acts != 0 ? real'(end_ps - start_ps) / real'(n_acts) / 1250.0 : 0.0, p_windows, p_limit, faw);
      if ($countones(bank_mask) != 16) begin
        report_error($sformatf("%s: PC%0d on-demand ACTs reached %0d banks, 16 expected", label, p,
                               $countones(bank_mask)));
      end
      if (n_acts < DEMAND_READS / 2 - 16) begin
        report_error($sformatf("%s: PC%0d sent %0d ACTs for %0d reads that each need one", label, p, n_acts,
                               DEMAND_READS / 2));
      end
      at_limit += p_limit;
      windows += p_windows;
    end
  endtask

  task automatic test_tfaw_demand();
    logic [42:0] list [$];
    int          bank;
    int          row;
    int          at_limit;
    int          windows;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    // read i: pseudo-channel i % 2, bank (i / 2) % 16, row (i / 32) % 8, column 3
    for (int i = 0; i < 2 * 16 * DEMAND_ROWS; i++) begin
      bank = (i / 2) % 16;
      row = (i / 32) % DEMAND_ROWS;
      list.push_back(sector_at(i % 2, bank % 4, bank / 4, row, 3));
    end
    warm(list);
    $display("[%0.2f us] warm-up done, %0d sectors on %0d rows of every bank", now_us(), list.size(), DEMAND_ROWS);

    demand_phase(list, TFAW_RESET[7:0], "reset tFAW", at_limit, windows);
    $display("FIGURE demand_reset_tfaw windows %0d at_tfaw %0d", windows, at_limit);

    write_tfaw({16'h0, 8'h07, 8'(DEMAND_FAW)});
    demand_phase(list, DEMAND_FAW, $sformatf("tFAW %0d", DEMAND_FAW), at_limit, windows);
    $display("FIGURE demand_tfaw%0d windows %0d at_tfaw %0d", DEMAND_FAW, windows, at_limit);
    if (at_limit * 4 < windows) begin
      report_error($sformatf("tFAW %0d: only %0d of %0d windows of on-demand ACTs held to exactly tFAW, a quarter expected",
                             DEMAND_FAW, at_limit, windows));
    end
    write_tfaw(TFAW_RESET);
  endtask

  // ---------------------------------------------------------------
  // tfaw_write_traffic: tFAW written up and down while the row stream runs,
  // each write aimed to reach the DFI copy inside a reopening

  // Time from the APB edge that starts a TFAW write to the DFI copy taking
  // the value. The pins do not show it, so the aim starts from this figure
  // and moves by one APB cycle after each miss.
  localparam longint TFAW_AIM_PS  = 40000;
  localparam longint TFAW_STEP_PS = 10000;

  // ACTs of a reopening judged under the old fast tFAW and under the new one,
  // the fewest over every switch point that fits the pins
  function automatic void count_landed(reopening_t o, int old_faw, int new_faw, output int under_old,
                                       output int under_new);
    under_old = 0;
    under_new = 0;
    if (o.switch_first < 0) begin
      return;
    end
    for (int j = 0; j < o.count - 4; j++) begin
      if (held_faw(0, o.first + j, j, o.switch_first) == old_faw) begin
        under_old++;
      end
      if (held_faw(0, o.first + j, j, o.switch_last) == new_faw) begin
        under_new++;
      end
    end
  endfunction

  // Write TFAW so that the DFI copy takes the new value about aim_cycles DFI
  // cycles after the first reopening ACT of PC0's next REFab, with the old
  // value in the copy before it. The write has landed when a reopening of 16
  // shows ACTs under both values. The APB write is started on an APB clock
  // edge, latency_ps before the aim; a miss moves the aim and tries again at
  // the next REFab, with the old value written back first.
  task automatic write_in_reopening(logic [31:0] old_value, logic [31:0] value, int aim_cycles, inout longint latency_ps,
                                    input string label, output int landed_refab);
    int         index;
    longint     aim_ps;
    longint     start_ps;
    longint     first_ps;
    int         under_old;
    int         under_new;
    reopening_t o;
    landed_refab = -1;
    for (int attempt = 0; attempt < 6 && landed_refab < 0; attempt++) begin
      if (tfaw_apb != old_value[15:0]) begin
        write_tfaw(old_value);
      end
      next_refab(0, 2 * refresh_interval_ps(), index);
      if (index < 0) begin
        report_error($sformatf("%s: no PC0 REFab", label));
        return;
      end
      first_ps = refab_ps[0][index] + longint'(timing_fast.rfc) * dfi_period_ps(0);
      aim_ps = first_ps + longint'(aim_cycles) * dfi_period_ps(0);

      // start at the APB edge within 5 ns of aim - latency
      while (time_ps() + 5000 < aim_ps - latency_ps) begin
        @(posedge apb_clk);
      end
      start_ps = time_ps();
      write_tfaw(value);
      pass_reopening(0, index);

      o = reopening_of(0, index, -1);
      count_landed(o, old_value[7:0], value[7:0], under_old, under_new);
      $display("[%0.2f us] %s: TFAW %h written at %0.3f us, taken %0.1f DFI cycles before the first reopening ACT (aim %0d after it, %0d ns assumed), %0d reopening ACTs, switch %0d to %0d, at least %0d under %0d and %0d under %0d",
               now_us(), label, value, real'(start_ps) / 1.0e6,
               real'(first_ps - tfaw_accept_ps) / real'(dfi_period_ps(0)), aim_cycles, latency_ps / 1000, o.count,
               o.switch_first, o.switch_last, under_old, old_value[7:0], under_new, value[7:0]);
      if (o.count == REOPEN_BANKS && under_old > 0 && under_new > 0) begin
        landed_refab = index;
      end else if (o.count == REOPEN_BANKS && under_new == 0) begin
        latency_ps += TFAW_STEP_PS;
      end else if (o.count == REOPEN_BANKS && under_old == 0) begin
        latency_ps -= TFAW_STEP_PS;
      end
    end
    if (landed_refab < 0) begin
      report_error($sformatf("%s: TFAW %h never landed inside a reopening", label, value));
    end
  endtask

  // In a reopening where a new tFAW landed, the ACTs must fit one switch
  // point exactly, and every switch point that fits must put ACTs under both
  // the old and the new value.
  function automatic void check_landed(int landed, int old_faw, int new_faw, string label);
    reopening_t o;
    int         under_old;
    int         under_new;
    o = check_reopening(0, landed, -1, REOPEN_BANKS, -1, label);
    count_landed(o, old_faw, new_faw, under_old, under_new);
    $display("FIGURE %s gaps %s (switch %0d to %0d, at least %0d ACTs judged under %0d and %0d under %0d)", label,
             o.gaps, o.switch_first, o.switch_last, under_old, old_faw, under_new, new_faw);
    if (under_old == 0 || under_new == 0) begin
      report_error($sformatf("%s: at least %0d ACTs judged under tFAW %0d and %0d under %0d, both expected", label,
                             under_old, old_faw, under_new, new_faw));
    end
  endfunction

  task automatic test_tfaw_write_traffic();
    longint     latency_ps;
    int         landed;
    int         first [2];
    reopening_t o;
    int         ordinal;

    bring_up();
    start_row_stream();
    row_stream_on = 1;
    fork
      run_row_stream();
      begin
        #1us;
        for (int p = 0; p < 2; p++) begin
          first[p] = refab_ps[p].size();
        end

        // tFAW 0 fast, reset value slow: release 1.1's spacing
        write_tfaw(32'h0000_0700);
        latency_ps = TFAW_AIM_PS;
        full_reopenings(1, 4, -1, 2 * (REOPEN_BANKS - 1), "tFAW 0", o);

        // up: 0 to 13 inside a window of tRRD-spaced ACTs; the ACTs whose
        // fourth ACT back loaded 0 follow at tRRD, the others wait 13 after it
        write_in_reopening(32'h0000_0700, 32'h0000_070D, 5, latency_ps, "up 0 to 13", landed);
        if (landed >= 0) begin
          check_landed(landed, 0, 13, "up_0_to_13");
        end

        // up: 13 to 30 inside a window
        write_in_reopening(32'h0000_070D, 32'h0000_071E, 5, latency_ps, "up 13 to 30", landed);
        if (landed >= 0) begin
          check_landed(landed, 13, 30, "up_13_to_30");
        end

        // down: 30 to 9 inside a window. Counters loaded with 30 keep their
        // load: the four ACTs after the first four still wait 30.
        write_in_reopening(32'h0000_071E, 32'h0000_0709, 10, latency_ps, "down 30 to 9", landed);
        if (landed >= 0) begin
          check_landed(landed, 30, 9, "down_30_to_9");
        end

        // back to the reset value, and one more full reopening under it
        write_tfaw(TFAW_RESET);
        full_reopenings(1, 4, -1, model_span(REOPEN_BANKS, timing_fast.rrd, 13), "back to 13", o);
        row_stream_on = 0;
      end
    join
    wait_drain();
    // every full reopening of both pseudo-channels under the tFAW each ACT held
    ordinal = 0;
    for (int p = 0; p < 2; p++) begin
      for (int r = first[p]; r < refab_ps[p].size(); r++) begin
        o = reopening_of(p, r, -1);
        if (o.count == REOPEN_BANKS) begin
          o = check_reopening(p, r, -1, REOPEN_BANKS, -1, "write traffic");
          ordinal++;
        end
      end
    end
    $display("[%0.2f us] %0d full reopenings checked under the held tFAW, %0d TFAW writes taken", now_us(),
             ordinal, tfaw_writes);
  endtask

  // ---------------------------------------------------------------
  // tfaw_rate_change: rate changes both ways with the row stream running, so
  // that ACTs come on either side of each change

  task automatic check_rate_change_gap(longint change_ps, bit target, string label);
    longint srx;
    longint last_old;
    longint first_new;
    longint rfc_ps;
    for (int p = 0; p < 2; p++) begin
      srx = -1;
      foreach (srx_ps[p][i]) begin
        if (srx_ps[p][i] > change_ps) begin
          srx = srx_ps[p][i];
          break;
        end
      end
      last_old = -1;
      first_new = -1;
      foreach (act_ps[p][k]) begin
        if (act_ps[p][k] < srx) begin
          last_old = act_ps[p][k];
        end else if (first_new < 0 && srx >= 0) begin
          first_new = act_ps[p][k];
        end
      end
      rfc_ps = longint'(target ? timing_slow.rfc : timing_fast.rfc) * period_of(target);
      $display("[%0.2f us] %s: PC%0d last old ACT %0.3f us, SRX %0.3f us, first new ACT %0.3f us (%0d DFI cycles after SRX, tRFC %0d)",
               now_us(), label, p, real'(last_old) / 1.0e6, real'(srx) / 1.0e6, real'(first_new) / 1.0e6,
               (first_new - srx) / period_of(target), target ? timing_slow.rfc : timing_fast.rfc);
      if (srx < 0 || last_old < change_ps - 2000000 || first_new < 0) begin
        report_error($sformatf("%s: PC%0d has no SRX or no ACTs on both sides of the rate change", label, p));
      end else if (first_new - srx < rfc_ps) begin
        report_error($sformatf("%s: PC%0d first ACT after the rate change %0d ps after SRX, tRFC %0d ps", label, p,
                               first_new - srx, rfc_ps));
      end
      if (act_rate[p][act_ps[p].size() - 1] != target) begin
        report_error($sformatf("%s: PC%0d ACTs not at the new rate", label, p));
      end
    end
  endtask

  task automatic test_tfaw_rate_change();
    longint     change_ps;
    reopening_t o;
    int         index;
    bring_up();
    start_row_stream();
    row_stream_on = 1;
    fork
      run_row_stream();
      begin
        #1us;
        full_reopenings(1, 4, -1, model_span(REOPEN_BANKS, timing_fast.rrd, 13), "fast before", o);
        // request the change inside the next reopening, so that the last old
        // ACTs come just before it
        next_refab(0, 2 * refresh_interval_ps(), index);
        while (index >= 0 && time_ps() < refab_ps[0][index] + longint'(timing_fast.rfc + 10) * dfi_period_ps(0)) begin
          #100ps;
        end
        change_ps = time_ps();
        $display("[%0.2f us] rate change to slow with the stream running", now_us());
        u_apb.write(REG_CTRL, 32'h1);
        rate_change_wait(1, 0);
        #1us;
        check_rate_change_gap(change_ps, 1, "to slow");
        full_reopenings(1, 4, -1, model_span(REOPEN_BANKS, timing_slow.rrd, 7), "slow", o);
        $display("FIGURE slow_reopen span_cycles %0d gaps %s per_window %s", o.span, o.gaps, o.windows);
        next_refab(0, 2 * refresh_interval_ps(), index);
        while (index >= 0 && time_ps() < refab_ps[0][index] + longint'(timing_slow.rfc + 5) * dfi_period_ps(0)) begin
          #100ps;
        end
        change_ps = time_ps();
        $display("[%0.2f us] rate change to fast with the stream running", now_us());
        u_apb.write(REG_CTRL, 32'h0);
        rate_change_wait(0, 1);
        #1us;
        check_rate_change_gap(change_ps, 0, "to fast");
        full_reopenings(1, 4, -1, model_span(REOPEN_BANKS, timing_fast.rrd, 13), "fast after", o);
        row_stream_on = 0;
      end
    join
  endtask

  // ---------------------------------------------------------------
  // tfaw_dfi_reset: a DFI reset inside a window of the reopening, with tFAW
  // programmed to 17 fast and 11 slow; the window after the reset binds at
  // the programmed value

  localparam logic [31:0] TFAW_PROGRAMMED = 32'h0000_0B11;

  task automatic test_tfaw_dfi_reset();
    longint     reset_ps;
    int         index;
    int         sent_before;
    bit         reopening_seen;
    reopening_t o;
    bring_up();
    write_tfaw(TFAW_PROGRAMMED);
    start_row_stream();
    row_stream_on = 1;
    fork
      run_row_stream();
      begin
        #1us;
        for (int round = 0; round < 2; round++) begin
          // Inside the first window of a reopening: after its fourth ACT
          // (cycle 6), before its fifth (cycle 17). A REFab that reopens
          // nothing (an ACT, then a RD) is passed over.
          reopening_seen = 0;
          for (int attempt = 0; attempt < 6 && !reopening_seen; attempt++) begin
            next_refab(0, 2 * refresh_interval_ps(), index);
            if (index < 0) begin
              break;
            end
            reset_ps = refab_ps[0][index] + longint'(timing_fast.rfc + 8 + $urandom_range(0, 6)) * dfi_period_ps(0)
                       + $urandom_range(0, 1249);
            while (time_ps() < reset_ps) begin
              #100ps;
            end
            sent_before = 0;
            foreach (act_ps[0][k]) begin
              if (act_ps[0][k] > refab_ps[0][index]) begin
                sent_before++;
              end
            end
            reopening_seen = sent_before >= 4 && col_ps[0][$] < refab_ps[0][index];
            if (!reopening_seen) begin
              $display("[%0.2f us] round %0d: the PC0 REFab at %0.3f us reopened nothing, the next one is taken", now_us(),
                       round, real'(refab_ps[0][index]) / 1.0e6);
            end
          end
          if (!reopening_seen) begin
            report_error($sformatf("round %0d: no PC0 reopening to reset in", round));
            break;
          end
          dfi_rst_n = 0;
          $display("[%0.2f us] round %0d: DFI reset %0d DFI cycles after tRFC of the PC0 REFab, %0d reopening ACTs sent",
                   now_us(), round, (time_ps() - refab_ps[0][index]) / dfi_period_ps(0) - timing_fast.rfc, sent_before);
          #($urandom_range(20000, 40000) * 1ps);
          @(negedge core_clk);
          dfi_rst_n = 1;
          reset_ps = time_ps();
          // The reopening below shows whether the copy took the programmed
          // value again, so only wait out its update.
          while (!copy_settled()) begin
            @(posedge core_clk);
          end
          $display("[%0.2f us] round %0d: DFI reset released, copy of TFAW %h again %0d ns after the release at the latest",
                   now_us(), round, tfaw_apb, (time_ps() - reset_ps) / 1000);

          // The next full reopening binds at the programmed value. The DFI
          // reset leaves every bank state unknown and the PREA after it
          // closes the banks, so start 1.5 us after the release, when the
          // stream has opened every bank again.
          while (time_ps() < reset_ps + 1500000) begin
            @(posedge core_clk);
          end
          full_reopenings(1, 4, TFAW_PROGRAMMED[7:0], model_span(REOPEN_BANKS, timing_fast.rrd, TFAW_PROGRAMMED[7:0]),
                          "after the DFI reset", o);
          if (round == 0) begin
            $display("FIGURE after_dfi_reset span_cycles %0d gaps %s", o.span, o.gaps);
          end
        end
        row_stream_on = 0;
      end
    join
    write_tfaw(TFAW_RESET);
  endtask

  // ---------------------------------------------------------------
  // tfaw_rel11_software: release 1.1's set-up writes every timing register
  // in full, FAST_REF and SLOW_REF with [31:24] = 0, and never TFAW; the
  // window still binds at the TFAW reset value, fast and slow

  task automatic test_tfaw_rel11_software();
    reopening_t o;
    bring_up();
    for (int i = 4; i < 12; i++) begin
      u_apb.write(12'(4 * i), RESET_VALUE[i]);
    end
    for (int i = 4; i < 12; i++) begin
      expect_read(12'(4 * i), 32'hFFFF_FFFF, RESET_VALUE[i], "release 1.1 set-up");
    end
    expect_read(REG_TFAW, 32'hFFFF_FFFF, TFAW_RESET, "TFAW after release 1.1's set-up");
    #2us;
    start_row_stream();
    row_stream_on = 1;
    fork
      run_row_stream();
      begin
        #1us;
        full_reopenings(1, 4, TFAW_RESET[7:0], model_span(REOPEN_BANKS, timing_fast.rrd, TFAW_RESET[7:0]),
                        "release 1.1 set-up, fast", o);
        $display("FIGURE rel11_fast span_cycles %0d gaps %s", o.span, o.gaps);
        u_apb.write(REG_CTRL, 32'h1);
        rate_change_wait(1, 0);
        full_reopenings(1, 4, TFAW_RESET[15:8], model_span(REOPEN_BANKS, timing_slow.rrd, TFAW_RESET[15:8]),
                        "release 1.1 set-up, slow", o);
        $display("FIGURE rel11_slow span_cycles %0d gaps %s", o.span, o.gaps);
        row_stream_on = 0;
      end
    join
  endtask

  // ---------------------------------------------------------------
  // tfaw_zero: tFAW 0 gives release 1.1's spacing, 16 reopening ACTs at
  // tRRD; so does 4 x tRRD (8 fast), which never binds, while 9 does

  task automatic test_tfaw_zero();
    reopening_t o;
    int         longest;
    longint     since_ps;
    bring_up();
    write_tfaw(32'h0000_0000);
    start_row_stream();
    row_stream_on = 1;
    fork
      run_row_stream();
      begin
        #1us;
        since_ps = time_ps();
        full_reopenings(2, 6, 0, 2 * (REOPEN_BANKS - 1), "tFAW 0", o);
        if (o.gaps != "2 2 2 2 2 2 2 2 2 2 2 2 2 2 2") begin
          report_error($sformatf("tFAW 0: PC0 reopening gaps %s, 15 gaps of tRRD (2) expected", o.gaps));
        end
        longest = longest_reopening(0, since_ps, timing_fast);
        $display("FIGURE tfaw0_reopen acts %0d span_cycles %0d gaps %s, longest run at tRRD %0d", o.count, o.span,
                 o.gaps, longest);
        if (longest != REOPEN_BANKS) begin
          report_error($sformatf("tFAW 0: longest run of ACTs at tRRD %0d, 16 expected", longest));
        end
        // 4 x tRRD never binds
        write_tfaw(32'h0000_0408);
        full_reopenings(1, 4, 8, 2 * (REOPEN_BANKS - 1), "tFAW 8 = 4 x tRRD", o);
        $display("FIGURE tfaw8_reopen span_cycles %0d", o.span);
        // one more binds
        write_tfaw(32'h0000_0409);
        full_reopenings(1, 4, 9, model_span(REOPEN_BANKS, timing_fast.rrd, 9), "tFAW 9", o);
        $display("FIGURE tfaw9_reopen span_cycles %0d", o.span);
        row_stream_on = 0;
      end
    join
    write_tfaw(TFAW_RESET);
  endtask

  // ---------------------------------------------------------------
  // run

  task automatic wait_dram_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 400 && waited < 40000) begin
      @(posedge core_clk);
      waited++;
      quiet = u_hbm0.is_idle() && u_hbm1.is_idle() ? quiet + 1 : 0;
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
    $display("summary: %0d accepted, %0d answered (%0d reads, %0d writes), %0d dropped by reset", accepted_count,
             response_count, l2_read_count, l2_write_count, dropped_count);
    for (int p = 0; p < 2; p++) begin
      $display("summary: PC%0d %0d ACT, %0d RD, %0d WR, %0d REFab, %0d inits, %0d rate changes", p,
               phy_activate_count[p], phy_read_count[p], phy_write_count[p], phy_refresh_count[p],
               phy_init_count[p], phy_rate_change_count[p]);
    end
    print_faw_summary();
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  end

  // runs of the release 1.2 repairs
  `include "repair_queue.svh"
  `include "repair_dfi.svh"
  `include "repair_rate.svh"
  `include "repair_registers.svh"

  initial begin
    core_rst_n = 0;
    dfi_rst_n = 0;
    apb_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    l2_req_valid = 0;
    l2_rsp_ready = 1;
    core_cycle = 0;
    presenting = 0;
    next_id = 0;
    traffic_on = 0;
    count_gaps = 0;
    offered_gaps = 0;
    current = '{default: '0};
    axi_latency_min = 4;
    axi_latency_max = 30;
    axi_ready_percent = 90;
    timing_fast = unpack_timing(RESET_VALUE[4], RESET_VALUE[5], RESET_VALUE[6], RESET_VALUE[7]);
    timing_slow = unpack_timing(RESET_VALUE[8], RESET_VALUE[9], RESET_VALUE[10], RESET_VALUE[11]);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "oldest_row_bound";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("timeout_us=%f", timeout_us)) begin
      timeout_us = 80.0;
    end
    void'($urandom(seed));
    request_attr = 15'($urandom);
    $display("[0.00 us] test %s, seed %0d, core period %0.3f ns, watchdog %0.0f us", test_name, seed, core_period_ns,
             timeout_us);

    fork
      begin
        #(timeout_us * 1us);
        $display("BENCH FAIL: watchdog after %0.0f us in test %s", timeout_us, test_name);
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "oldest_row_bound":      test_oldest_row_bound(1);
      "oldest_row_bound_fast": test_oldest_row_bound(0);
      "writes_across_refresh": test_writes_across_refresh();
      "refresh_rate_change":   test_refresh_window("rate change");
      "refresh_dfi_reset":     test_refresh_window("DFI reset");
      "refresh_core_reset":    test_refresh_window("core reset");
      "stream_2048":           test_stream();
      "tfaw_register":         test_tfaw_register();
      "tfaw_reopen":           test_tfaw_reopen();
      "tfaw_demand":           test_tfaw_demand();
      "tfaw_write_traffic":    test_tfaw_write_traffic();
      "tfaw_rate_change":      test_tfaw_rate_change();
      "tfaw_dfi_reset":        test_tfaw_dfi_reset();
      "tfaw_rel11_software":   test_tfaw_rel11_software();
      "tfaw_zero":             test_tfaw_zero();
      default: begin
        bit known;
        run_repair_queue(test_name, known);
        if (!known) run_repair_dfi(test_name, known);
        if (!known) run_repair_rate(test_name, known);
        if (!known) run_repair_registers(test_name, known);
        if (!known) report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
