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
    .phyupd_req            (dfi0_phyupd_req),
    .phyupd_type           (dfi0_phyupd_type),
    .phyupd_ack            (dfi0_phyupd_ack),
    .lp_ctrl_req           (dfi0_lp_ctrl_req),
    .lp_ctrl_wakeup        (dfi0_lp_ctrl_wakeup),
    .lp_ctrl_ack           (dfi0_lp_ctrl_ack),
    .dram_clk_disable      (dfi0_dram_clk_disable),
    .timing_fast           (timing_fast),
    .timing_slow           (timing_slow),
    .phyupd_enable         (1'b0),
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
    .phyupd_req            (dfi1_phyupd_req),
    .phyupd_type           (dfi1_phyupd_type),
    .phyupd_ack            (dfi1_phyupd_ack),
    .lp_ctrl_req           (dfi1_lp_ctrl_req),
    .lp_ctrl_wakeup        (dfi1_lp_ctrl_wakeup),
    .lp_ctrl_ack           (dfi1_lp_ctrl_ack),
    .dram_clk_disable      (dfi1_dram_clk_disable),
    .timing_fast           (timing_fast),
    .timing_slow           (timing_slow),
    .phyupd_enable         (1'b0),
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

  for (genvar p = 0; p < 2; p++) begin : g_monitor
    logic phy_clock;
    logic [2:0] row_cmd;
    assign phy_clock = phy_rate[p] ? dfi_clk_slow : dfi_clk_fast;
    assign row_cmd = p == 0 ? dfi0_row_cmd : dfi1_row_cmd;

    always @(posedge phy_clock) begin
      if (dfi_rst_n) begin
        case (row_cmd)
          3'd1: act_ps[p].push_back(time_ps());
          3'd4: refab_ps[p].push_back(time_ps());
          default: ;
        endcase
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
  function automatic int longest_reopening(int p, longint since_ps, timing_t timing);
    longint period;
    longint next_ps;
    int run;
    int longest;
    period = dfi_period_ps(p);
    longest = 0;
    foreach (refab_ps[p][i]) begin
      if (refab_ps[p][i] < since_ps) begin
        continue;
      end
      next_ps = refab_ps[p][i] + longint'(timing.rfc) * period;
      run = 0;
      foreach (act_ps[p][k]) begin
        if (act_ps[p][k] == next_ps) begin
          run++;
          next_ps += longint'(timing.rrd) * period;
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
    // the last event is sent in full and its banks are used.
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
      default:                 report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
