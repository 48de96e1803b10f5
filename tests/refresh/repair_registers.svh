// Repair runs: registers

  // ---------------------------------------------------------------
  // Write data against RD and PRE at the DFI pins

  // Each WR's data cycle is found from wrdata_en, and the next RD of the
  // pseudo-channel and the next PRE or PREA of the written bank are judged
  // against tWTR and tWR of the timing set in force. The data cycle ends one
  // DFI cycle after the edge that samples wrdata_en, and the gaps count from
  // there. The DRAM model counts from the sampling edge, one cycle looser.
  // Only runs that set data_end_watch judge.
  bit          data_end_watch = 0;
  int unsigned wtr_judged [2] = '{0, 0};
  int unsigned wtr_at_limit [2] = '{0, 0};
  int unsigned wtr_short [2] = '{0, 0};
  int unsigned wr_judged [2] = '{0, 0};
  int unsigned wr_at_limit [2] = '{0, 0};
  int unsigned wr_short [2] = '{0, 0};
  longint      wtr_least [2] = '{1000, 1000};
  longint      wr_least [2] = '{1000, 1000};

  for (genvar p = 0; p < 2; p++) begin : g_data_end
    logic       phy_clock;
    logic [2:0] row_cmd;
    logic [3:0] row_bank;
    logic [1:0] col_cmd;
    logic [3:0] col_bank;
    logic [7:0] wrdata_en;
    logic [3:0] write_bank [$];
    longint     end_any_ps;
    longint     end_bank_ps [16];
    bit         written [16];
    bit         read_judged;
    assign phy_clock = phy_rate[p] ? dfi_clk_slow : dfi_clk_fast;
    assign row_cmd = p == 0 ? dfi0_row_cmd : dfi1_row_cmd;
    assign row_bank = p == 0 ? dfi0_row_bank : dfi1_row_bank;
    assign col_cmd = p == 0 ? dfi0_col_cmd : dfi1_col_cmd;
    assign col_bank = p == 0 ? dfi0_col_bank : dfi1_col_bank;
    assign wrdata_en = p == 0 ? dfi0_wrdata_en : dfi1_wrdata_en;

    initial begin
      end_any_ps = -1;
      read_judged = 1;
      for (int b = 0; b < 16; b++) begin
        written[b] = 0;
      end
    end

    // judge the precharge of one bank written since its last precharge
    function automatic void judge_precharge(int b, timing_t timing, longint period);
      longint gap;
      if (!written[b]) begin
        return;
      end
      written[b] = 0;
      if (!data_end_watch) begin
        return;
      end
      gap = (time_ps() - end_bank_ps[b]) / period;
      wr_judged[p]++;
      if (gap < wr_least[p]) begin
        wr_least[p] = gap;
      end
      if (gap < timing.wr) begin
        wr_short[p]++;
        report_error($sformatf("PC%0d: PRE of bank %0d %0d DFI cycles after the end of its write data cycle, tWR %0d (tWL taken as %0d)",
                               p, b, gap, timing.wr, timing.wl));
      end else if (gap <= timing.wr + 1) begin
        wr_at_limit[p]++;
      end
    endfunction

    function automatic void judge_read(timing_t timing, longint period);
      longint gap;
      if (read_judged) begin
        return;
      end
      read_judged = 1;
      if (!data_end_watch) begin
        return;
      end
      gap = (time_ps() - end_any_ps) / period;
      wtr_judged[p]++;
      if (gap < wtr_least[p]) begin
        wtr_least[p] = gap;
      end
      if (gap < timing.wtr) begin
        wtr_short[p]++;
        report_error($sformatf("PC%0d: RD %0d DFI cycles after the end of a write data cycle, tWTR %0d (tWL taken as %0d)",
                               p, gap, timing.wtr, timing.wl));
      end else if (gap <= timing.wtr + 1) begin
        wtr_at_limit[p]++;
      end
    endfunction

    always @(posedge phy_clock) begin
      timing_t timing;
      longint  period;
      timing = phy_rate[p] ? timing_slow : timing_fast;
      period = dfi_period_ps(p);
      if (!dfi_rst_n) begin
        write_bank.delete();
      end else begin
        // commands first, then the data of this cycle, as the DRAM model does
        if (col_cmd == 2'd1) begin
          judge_read(timing, period);
        end
        if (col_cmd == 2'd2) begin
          write_bank.push_back(col_bank);
        end
        if (row_cmd == 3'd2) begin
          judge_precharge(row_bank, timing, period);
        end else if (row_cmd == 3'd3) begin
          for (int b = 0; b < 16; b++) begin
            judge_precharge(b, timing, period);
          end
        end
        if (wrdata_en != 8'h00 && write_bank.size() != 0) begin
          end_any_ps = time_ps() + period;
          end_bank_ps[write_bank[0]] = time_ps() + period;
          written[write_bank[0]] = 1;
          read_judged = 0;
          void'(write_bank.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Frequency-change requests at the DFI pins

  int unsigned init_start_rises [2] = '{0, 0};

  always @(posedge dfi0_init_start) begin
    init_start_rises[0]++;
  end

  always @(posedge dfi1_init_start) begin
    init_start_rises[1]++;
  end

  // ---------------------------------------------------------------
  // helpers

  // stop offering traffic and let the offering thread end
  task automatic pause_traffic();
    traffic_on = 0;
    repeat (2) @(posedge core_clk);
  endtask

  // stop the traffic and wait until the DRAM models are idle
  task automatic quiet_traffic();
    pause_traffic();
    wait_drain();
    wait_dram_idle();
  endtask

  // wait until every register update in flight must have landed
  task automatic wait_copies();
    while (!copy_settled()) begin
      @(posedge core_clk);
    end
    #200ns;
  endtask

  // run random traffic over the pool for a time
  task automatic traffic_for(longint duration_ps);
    longint until_ps;
    until_ps = time_ps() + duration_ps;
    if (!traffic_on) begin
      traffic_on = 1;
      fork
        run_traffic();
      join_none
    end
    while (time_ps() < until_ps) begin
      @(posedge core_clk);
    end
  endtask

  // Assert apb_rst_n for four APB cycles, offset_ps after an APB edge
  task automatic apb_reset_pulse(int offset_ps);
    @(posedge apb_clk);
    #(offset_ps * 1ps);
    apb_rst_n = 0;
    repeat (4) @(posedge apb_clk);
    #(offset_ps * 1ps);
    apb_rst_n = 1;
    repeat (6) @(posedge apb_clk);
  endtask

  // ---------------------------------------------------------------
  // twl_clamp_wtr_wr: tWL programmed below 2, tWTR and tWR counted from
  // the data cycle at tWL 2

  localparam logic [11:0] REG_SLOW_T1  = 12'h024;
  localparam logic [11:0] REG_SLOW_T2  = 12'h028;
  localparam logic [31:0] T1_WR10_WTR7 = 32'h070A_0201;

  // write hits, each followed by a read of another bank and a read of
  // another row of the written bank, with random traffic between
  task automatic write_read_pairs(int pc, int pairs);
    logic [42:0] written;
    for (int i = 0; i < pairs; i++) begin
      written = sector_at(pc, i % 4, (i / 4) % 4, 0, i % 8);
      send(make_request(1, written, 32'hFFFF_FFFF));
      send_read(sector_at(pc, (i + 1) % 4, (i / 4 + 1) % 4, 0, (i + 3) % 8));
      send_read(sector_at(pc, i % 4, (i / 4) % 4, 1, (i + 5) % 8));
    end
  endtask

  task automatic twl_phase(string label, bit slow, logic [31:0] t2_value);
    int unsigned judged_before [2];
    int unsigned limit_before [2];
    int unsigned wr_before [2];
    int unsigned wr_limit_before [2];
    int unsigned reads;
    int unsigned precharges;
    int unsigned reads_tight;
    int unsigned precharges_tight;
    timing_t     timing;

    quiet_traffic();
    data_end_watch = 0;
    u_apb.write(slow ? REG_SLOW_T1 : REG_FAST_T1, T1_WR10_WTR7);
    u_apb.write(slow ? REG_SLOW_T2 : REG_FAST_T2, t2_value);
    wait_copies();
    timing = unpack_timing(slow ? RESET_VALUE[8] : RESET_VALUE[4], T1_WR10_WTR7, t2_value,
                           slow ? RESET_VALUE[11] : RESET_VALUE[7]);
    if (timing.wl < 2) begin
      timing.wl = 2;
    end
    if (slow) begin
      timing_slow = timing;
    end else begin
      timing_fast = timing;
    end
    $display("[%0.2f us] %s: %s set written, tWL programmed %0d (taken as 2), tWR %0d, tWTR %0d", now_us(), label,
             slow ? "slow" : "fast", t2_value[15:8], timing.wr, timing.wtr);

    for (int p = 0; p < 2; p++) begin
      wtr_least[p] = 1000;
      wr_least[p] = 1000;
      judged_before[p] = wtr_judged[p];
      limit_before[p] = wtr_at_limit[p];
      wr_before[p] = wr_judged[p];
      wr_limit_before[p] = wr_at_limit[p];
    end
    data_end_watch = 1;
    for (int round = 0; round < 4; round++) begin
      write_read_pairs(round % 2, 24);
      traffic_for(64'd1500000);
      pause_traffic();
    end
    quiet_traffic();
    data_end_watch = 0;

    reads = 0;
    precharges = 0;
    reads_tight = 0;
    precharges_tight = 0;
    for (int p = 0; p < 2; p++) begin
      reads += wtr_judged[p] - judged_before[p];
      reads_tight += wtr_at_limit[p] - limit_before[p];
      precharges += wr_judged[p] - wr_before[p];
      precharges_tight += wr_at_limit[p] - wr_limit_before[p];
    end
    $display("[%0.2f us] %s: %0d RDs judged after write data (%0d within one cycle of tWTR), %0d PREs of written banks (%0d within one cycle of tWR), least gaps PC0 %0d and %0d, PC1 %0d and %0d",
             now_us(), label, reads, reads_tight, precharges, precharges_tight, wtr_least[0], wr_least[0],
             wtr_least[1], wr_least[1]);
    // Check that the rules bound in this phase, so a pass is not empty
    if (reads_tight == 0 || precharges_tight == 0) begin
      report_error($sformatf("%s: tWTR bound %0d RDs and tWR %0d PREs, at least one of each expected", label,
                             reads_tight, precharges_tight));
    end
  endtask

  task automatic test_twl_clamp_wtr_wr();
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    make_pool(2);
    warm(traffic_pool);
    traffic_write_percent = 50;
    $display("[%0.2f us] warm-up done, %0d sectors", now_us(), traffic_pool.size());

    twl_phase("fast tWL 0", 0, 32'h0306_0003);
    twl_phase("fast tWL 1", 0, 32'h0306_0103);
    u_apb.write(REG_CTRL, 32'h1);
    rate_change_wait(1, 0);
    twl_phase("slow tWL 0", 1, 32'h0206_0002);

    // read the pool back
    warm(traffic_pool);
    $display("[%0.2f us] pool read back", now_us());
  endtask

  // ---------------------------------------------------------------
  // apb_reset_partial_write: after an APB reset a write changes the copies
  // of the bytes that it writes and no others

  localparam logic [31:0] T0_RCD17     = 32'h020F_0C11;
  localparam logic [31:0] T2_WL9_RDEN5 = 32'h0305_0903;

  task automatic expect_reset_values(string label);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, RESET_VALUE[0], label);
    expect_read(REG_FAST_T0, 32'hFFFF_FFFF, RESET_VALUE[4], label);
    expect_read(REG_FAST_T2, 32'hFFFF_FFFF, RESET_VALUE[6], label);
    expect_read(REG_TFAW, 32'hFFFF_FFFF, TFAW_RESET, label);
  endtask

  task automatic test_apb_reset_partial_write();
    int offset_ps;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    make_pool(2);
    warm(traffic_pool);
    traffic_write_percent = 40;

    u_apb.write(REG_FAST_T0, T0_RCD17);
    u_apb.write(REG_FAST_T2, T2_WL9_RDEN5);
    wait_copies();
    timing_fast = unpack_timing(T0_RCD17, RESET_VALUE[5], T2_WL9_RDEN5, RESET_VALUE[7]);
    $display("[%0.2f us] fast set written: tRCD %0d, tWL %0d, tRDEN %0d", now_us(), timing_fast.rcd,
             timing_fast.wl, timing_fast.rden);
    traffic_for(64'd2000000);

    // Sweep the reset over the APB cycle and the write over the traffic
    for (int round = 0; round < 3; round++) begin
      offset_ps = 1000 + round * 3500 + $urandom_range(0, 999);
      apb_reset_pulse(offset_ps);
      $display("[%0.2f us] round %0d: APB reset for four APB cycles, %0d ps after an APB edge, traffic running",
               now_us(), round, offset_ps);
      expect_reset_values("after the APB reset");
      #($urandom_range(100, 1500) * 1ns);
      u_apb.write(REG_TFAW, TFAW_RESET);
      $display("[%0.2f us] round %0d: TFAW alone written with %h", now_us(), round, TFAW_RESET);
      traffic_for(64'd3000000);
    end

    // byte strobes: no byte, then byte 3 of FAST_T0 and byte 2 of FAST_T2
    quiet_traffic();
    // Zeros in the bytes not strobed break tRCD, tRTW or tWL if they reach a copy
    strobe_write(REG_FAST_T0, 32'h0000_0000, 4'b0000, 3'b001, 0, "FAST_T0 no byte");
    strobe_write(REG_FAST_T0, 32'h0300_0000, 4'b1000, 3'b001, 0, "FAST_T0 tRRD byte");
    strobe_write(REG_FAST_T2, 32'h0007_0000, 4'b0100, 3'b001, 0, "FAST_T2 tRDEN byte");
    expect_read(REG_FAST_T0, 32'hFFFF_FFFF, {8'h03, RESET_VALUE[4][23:0]}, "FAST_T0 after byte writes");
    expect_read(REG_FAST_T2, 32'hFFFF_FFFF, {RESET_VALUE[6][31:24], 8'h07, RESET_VALUE[6][15:0]},
                "FAST_T2 after a byte write");
    wait_copies();
    timing_fast.rrd = 3;
    timing_fast.rden = 7;
    $display("[%0.2f us] byte writes: copies must hold tRCD %0d, tRRD %0d, tWL %0d, tRDEN %0d", now_us(),
             timing_fast.rcd, timing_fast.rrd, timing_fast.wl, timing_fast.rden);
    traffic_for(64'd3000000);
    quiet_traffic();
    warm(traffic_pool);
    $display("[%0.2f us] pool read back", now_us());
  endtask

  // ---------------------------------------------------------------
  // apb_reset_ctrl_write: tRRD 4 at both rates and the slow rate kept
  // through an APB reset and the writes of INIT_COUNT and CTRL after it

  localparam logic [31:0] FAST_T0_RRD4 = 32'h040F_0C0C;
  localparam logic [31:0] SLOW_T0_RRD4 = 32'h0408_0606;

  // ACT to ACT at the DFI pins since an index: least gap and gaps at tRRD
  function automatic void act_spacing(int p, int from, int rrd, output longint least, output int at_rrd);
    longint gap;
    least = 1000;
    at_rrd = 0;
    for (int k = from + 1; k < act_ps[p].size(); k++) begin
      if (act_rate[p][k] != act_rate[p][k - 1]) begin
        continue;
      end
      gap = (act_ps[p][k] - act_ps[p][k - 1]) / period_of(act_rate[p][k]);
      if (gap < least) begin
        least = gap;
      end
      if (gap == rrd) begin
        at_rrd++;
      end
    end
  endfunction

  task automatic check_kept_rate(bit slow, int unsigned changes, int unsigned rises_before [2], string label);
    logic [31:0] status;
    logic [4:0]  frequency [2];
    status_read(status);
    frequency[0] = dfi0_frequency;
    frequency[1] = dfi1_frequency;
    $display("[%0.2f us] %s: STATUS %h, PHY rate %b, init_start rises %0d and %0d since the APB reset, frequency %0d and %0d",
             now_us(), label, status, phy_rate, init_start_rises[0] - rises_before[0],
             init_start_rises[1] - rises_before[1], frequency[0], frequency[1]);
    for (int p = 0; p < 2; p++) begin
      if (init_start_rises[p] != rises_before[p]) begin
        report_error($sformatf("%s: PC%0d init_start rose %0d times, no frequency change expected", label, p,
                               init_start_rises[p] - rises_before[p]));
      end
      if (frequency[p] != 5'(slow)) begin
        report_error($sformatf("%s: PC%0d frequency %0d, %0d expected", label, p, frequency[p], slow));
      end
    end
    if (phy_rate != {2{slow}} || status[0] != slow || status[1] || status[31:16] != 16'(changes)) begin
      report_error($sformatf("%s: rate not kept at %s: STATUS %h, PHY rate %b", label, slow ? "slow" : "fast",
                             status, phy_rate));
    end
  endtask

  task automatic check_wakeup(logic [3:0] code, string label);
    if (dfi0_lp_ctrl_wakeup != code || dfi1_lp_ctrl_wakeup != code) begin
      report_error($sformatf("%s: lp_ctrl_wakeup %0d and %0d, %0d expected", label, dfi0_lp_ctrl_wakeup,
                             dfi1_lp_ctrl_wakeup, code));
    end else begin
      $display("[%0.2f us] %s: lp_ctrl_wakeup %0d on both groups", now_us(), label, code);
    end
  endtask

  // Check that tRRD bound at least once, so a pass is not empty
  task automatic spacing_report(int from [2], int rrd, string label);
    longint least;
    int     at_rrd;
    int     bound;
    bound = 0;
    for (int p = 0; p < 2; p++) begin
      act_spacing(p, from[p], rrd, least, at_rrd);
      $display("[%0.2f us] %s: PC%0d %0d ACTs, least gap %0d DFI cycles, %0d at tRRD %0d", now_us(), label, p,
               act_ps[p].size() - from[p], least, at_rrd, rrd);
      if (least < rrd) begin
        report_error($sformatf("%s: PC%0d ACTs %0d DFI cycles apart, tRRD %0d", label, p, least, rrd));
      end
      bound += at_rrd;
    end
    if (bound == 0) begin
      report_error($sformatf("%s: no two ACTs exactly tRRD %0d apart, the rule never bound", label, rrd));
    end
  endtask

  task automatic test_apb_reset_ctrl_write();
    int unsigned rises [2];
    int          from [2];
    int          offset_ps;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    make_pool(2);
    warm(traffic_pool);
    traffic_write_percent = 40;

    u_apb.write(REG_FAST_T0, FAST_T0_RRD4);
    u_apb.write(REG_SLOW_T0, SLOW_T0_RRD4);
    u_apb.write(REG_CTRL, 32'h0000_0051);
    rate_change_wait(1, 0);
    wait_copies();
    timing_fast.rrd = 4;
    timing_slow.rrd = 4;
    check_wakeup(4'd5, "slow rate, lp_wakeup 5");
    for (int p = 0; p < 2; p++) begin
      from[p] = act_ps[p].size();
    end
    traffic_for(64'd5000000);
    spacing_report(from, 4, "before the APB reset");

    offset_ps = $urandom_range(500, 9500);
    for (int p = 0; p < 2; p++) begin
      rises[p] = init_start_rises[p];
      from[p] = act_ps[p].size();
    end
    apb_reset_pulse(offset_ps);
    $display("[%0.2f us] APB reset for four APB cycles, %0d ps after an APB edge, traffic running", now_us(),
             offset_ps);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, RESET_VALUE[0], "CTRL after the APB reset");
    expect_read(REG_FAST_T0, 32'hFFFF_FFFF, RESET_VALUE[4], "FAST_T0 after the APB reset");
    expect_read(REG_SLOW_T0, 32'hFFFF_FFFF, RESET_VALUE[8], "SLOW_T0 after the APB reset");

    // INIT_COUNT alone must leave rate, lp_wakeup and tRRD as they are
    u_apb.write(REG_INIT_COUNT, 32'h0000_0080);
    $display("[%0.2f us] INIT_COUNT written, first write after the APB reset", now_us());
    wait_copies();
    traffic_for(64'd1500000);
    check_kept_rate(1, 1, rises, "after INIT_COUNT");
    check_wakeup(4'd5, "after INIT_COUNT");
    traffic_for(64'd4500000);
    spacing_report(from, 4, "after INIT_COUNT");

    // CTRL rewritten with the slow rate and another lp_wakeup
    for (int p = 0; p < 2; p++) begin
      from[p] = act_ps[p].size();
    end
    u_apb.write(REG_CTRL, 32'h0000_0031);
    wait_copies();
    traffic_for(64'd1500000);
    check_kept_rate(1, 1, rises, "after CTRL rate slow");
    check_wakeup(4'd3, "after CTRL rate slow");
    traffic_for(64'd4000000);
    spacing_report(from, 4, "after CTRL rate slow");

    // back to fast, where FAST_T0 must still hold tRRD 4
    u_apb.write(REG_CTRL, 32'h0000_0030);
    rate_change_wait(0, 1);
    for (int p = 0; p < 2; p++) begin
      from[p] = act_ps[p].size();
    end
    traffic_for(64'd5000000);
    spacing_report(from, 4, "fast after the APB reset");
    quiet_traffic();
    warm(traffic_pool);
    $display("[%0.2f us] pool read back", now_us());
  endtask

  // ---------------------------------------------------------------
  // dispatch

  task automatic run_repair_registers(string name, output bit known);
    known = 1;
    case (name)
      "twl_clamp_wtr_wr":        test_twl_clamp_wtr_wr();
      "apb_reset_partial_write": test_apb_reset_partial_write();
      "apb_reset_ctrl_write":    test_apb_reset_ctrl_write();
      default:                   known = 0;
    endcase
  endtask
