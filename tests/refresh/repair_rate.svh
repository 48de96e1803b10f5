// Repair runs: rate

  // ---------------------------------------------------------------
  // DFI clock and frequency-change handshake at the ports

  // Rising edges of the two sources, as the clock generators above place
  // them. They never coincide (they lie at least 400 ps apart), so the edge
  // on which a DFI output moves names the source that dfi_clk follows.
  localparam longint FAST_EDGE_PS = 300;
  localparam longint SLOW_EDGE_PS = 700;

  typedef enum int {
    HANDSHAKE_RESET,
    HANDSHAKE_INIT,
    HANDSHAKE_RUN,
    HANDSHAKE_CHANGE
  } handshake_t;

  bit          rate_checks_on = 0;
  handshake_t  handshake [2] = '{HANDSHAKE_RESET, HANDSHAKE_RESET};
  logic [4:0]  change_frequency [2];
  bit          change_lowered [2];
  bit          change_fell [2];
  longint      change_fall_ps [2];
  bit          change_woken [2];
  bit          both_low;
  longint      both_low_ps = -1;
  int unsigned both_low_count = 0;
  int          later_low_group;
  longint      dfi_reset_fall_ps = -1;
  int unsigned dfi_reset_count = 0;
  int unsigned fast_inits_after_reset = 0;
  int unsigned changes_completed [2] = '{0, 0};
  bit          clock_expected = 0;
  bit          clock_seen = 0;
  longint      clock_seen_ps = -1;
  int unsigned clock_moves [2] = '{0, 0};
  int unsigned handshake_errors = 0;
  int unsigned clock_errors = 0;

  function automatic int source_edge(longint t);
    if ((t - FAST_EDGE_PS) % 1250 == 0) begin
      return 0;
    end
    if ((t - SLOW_EDGE_PS) % 2500 == 0) begin
      return 1;
    end
    return -1;
  endfunction

  function automatic string clock_name(int source);
    return source == 0 ? "dfi_clk_fast" : source == 1 ? "dfi_clk_slow" : "neither DFI clock";
  endfunction

  function automatic void handshake_error(string message);
    handshake_errors++;
    if (rate_checks_on) begin
      report_error(message);
    end
  endfunction

  function automatic void clock_error(string message);
    clock_errors++;
    if (rate_checks_on) begin
      report_error(message);
    end
  endfunction

  function automatic logic group_init_complete(int p);
    return p == 0 ? dfi0_init_complete : dfi1_init_complete;
  endfunction

  function automatic logic [4:0] group_frequency(int p);
    return p == 0 ? dfi0_frequency : dfi1_frequency;
  endfunction

  // Track the clock that the DFI outputs move on. It may change only while
  // both groups are in a change with init_complete low, and a DFI reset
  // returns it to the fast source.
  function automatic void output_moved();
    longint now;
    int     source;
    now = time_ps();
    if (dfi_rst_n !== 1'b1 || now == dfi_reset_fall_ps) begin
      return;
    end
    source = source_edge(now);
    if (source < 0) begin
      clock_error($sformatf("DFI output moved at %0d ps, on no edge of either DFI clock", now));
      return;
    end
    clock_moves[source]++;
    clock_seen = source[0];
    clock_seen_ps = now;
    if (!both_low && source[0] != clock_expected) begin
      clock_error($sformatf("DFI outputs move on %s, dfi_clk must be %s here (%0d DFI resets so far)",
                            clock_name(source), clock_name(clock_expected), dfi_reset_count));
      clock_expected = source[0];
    end
  endfunction

  always @(dfi0_row_cmd or dfi0_col_cmd or dfi0_wrdata_en or dfi0_rddata_en or dfi0_init_start or dfi0_frequency
           or dfi0_lp_ctrl_req or dfi0_dram_clk_disable or dfi0_ctrlupd_req or dfi0_phyupd_ack
           or dfi1_row_cmd or dfi1_col_cmd or dfi1_wrdata_en or dfi1_rddata_en or dfi1_init_start or dfi1_frequency
           or dfi1_lp_ctrl_req or dfi1_dram_clk_disable or dfi1_ctrlupd_req or dfi1_phyupd_ack) begin
    output_moved();
  end

  always @(negedge dfi_rst_n) begin
    dfi_reset_fall_ps = time_ps();
    dfi_reset_count++;
    handshake = '{HANDSHAKE_RESET, HANDSHAKE_RESET};
    both_low = 0;
    clock_expected = 0;
  end

  // init_start rises: initialization after a DFI reset, or a rate change
  function automatic void start_rose(int p);
    longint now;
    int     source;
    now = time_ps();
    source = source_edge(now);
    case (handshake[p])
      HANDSHAKE_RESET: begin
        if (source != 0 || group_frequency(p) != 5'd0) begin
          handshake_error($sformatf("PC%0d: init_start after the DFI reset rose on %s with frequency %0d, expected dfi_clk_fast and frequency 0",
                                    p, clock_name(source), group_frequency(p)));
        end else begin
          fast_inits_after_reset++;
        end
        handshake[p] = HANDSHAKE_INIT;
      end
      HANDSHAKE_RUN: begin
        handshake[p] = HANDSHAKE_CHANGE;
        change_frequency[p] = group_frequency(p);
        change_lowered[p] = 0;
        change_fell[p] = 0;
        change_woken[p] = 0;
        if (handshake[1 - p] == HANDSHAKE_CHANGE && change_frequency[1 - p] != group_frequency(p)) begin
          handshake_error($sformatf("PC%0d: init_start rose with frequency %0d, PC%0d asks for %0d", p,
                                    group_frequency(p), 1 - p, change_frequency[1 - p]));
        end
      end
      default: begin
        handshake_error($sformatf("PC%0d: init_start rose again before the handshake ended", p));
      end
    endcase
  endfunction

  // init_complete falls: step 4 of a change
  function automatic void complete_fell(int p);
    if (handshake[p] != HANDSHAKE_CHANGE) begin
      return;
    end
    change_lowered[p] = 1;
    if (handshake[1 - p] == HANDSHAKE_CHANGE && change_lowered[1 - p] && !change_fell[1 - p]
        && !group_init_complete(1 - p)) begin
      both_low = 1;
      both_low_ps = time_ps();
      both_low_count++;
      later_low_group = p;
    end
  endfunction

  // init_start falls: end of initialization, or step 5 of a change
  function automatic void start_fell(int p);
    longint now;
    int     source;
    int     q;
    now = time_ps();
    source = source_edge(now);
    q = 1 - p;
    case (handshake[p])
      HANDSHAKE_INIT: begin
        if (!group_init_complete(p)) begin
          handshake_error($sformatf("PC%0d: init_start fell before init_complete rose", p));
        end
        handshake[p] = HANDSHAKE_RUN;
      end
      HANDSHAKE_CHANGE: begin
        if (change_fell[p]) begin
          handshake_error($sformatf("PC%0d: init_start fell twice in one rate change", p));
          return;
        end
        change_fell[p] = 1;
        change_fall_ps[p] = now;
        if (group_init_complete(p)) begin
          handshake_error($sformatf("PC%0d: init_start fell while its init_complete was still high", p));
        end
        if (handshake[q] != HANDSHAKE_CHANGE) begin
          handshake_error($sformatf("PC%0d: init_start fell in a rate change that PC%0d is not in", p, q));
        end else if (!change_fell[q] && group_init_complete(q)) begin
          handshake_error($sformatf("PC%0d: init_start fell while PC%0d's init_complete was still high, so dfi_clk was not switched with both low",
                                    p, q));
        end else if (change_fell[q] && now - change_fall_ps[q] > 16 * period_of(change_frequency[p][0])) begin
          handshake_error($sformatf("PC%0d: init_start fell %0d ps after PC%0d's, the groups left the change apart", p,
                                    now - change_fall_ps[q], q));
        end
        if (!both_low && !change_fell[q]) begin
          handshake_error($sformatf("PC%0d: init_start fell before both groups had init_complete low", p));
        end
        if (source != int'(change_frequency[p][0])) begin
          handshake_error($sformatf("PC%0d: init_start fell on %s, dfi_clk not switched to the frequency %0d that the change asked for",
                                    p, clock_name(source), change_frequency[p]));
        end
        both_low = 0;
        if (source >= 0) begin
          clock_expected = source[0];
        end
      end
      default: begin
        handshake_error($sformatf("PC%0d: init_start fell outside a handshake", p));
      end
    endcase
  endfunction

  // init_complete rises: step 6 of a change
  function automatic void complete_rose(int p);
    if (handshake[p] != HANDSHAKE_CHANGE) begin
      return;
    end
    if (!change_fell[p]) begin
      handshake_error($sformatf("PC%0d: init_complete rose again before init_start fell", p));
      return;
    end
    handshake[p] = HANDSHAKE_RUN;
    change_woken[p] = 1;
    changes_completed[p]++;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_rate_monitor
    logic       init_start;
    logic       init_complete;
    logic [4:0] frequency;
    assign init_start = p == 0 ? dfi0_init_start : dfi1_init_start;
    assign init_complete = p == 0 ? dfi0_init_complete : dfi1_init_complete;
    assign frequency = p == 0 ? dfi0_frequency : dfi1_frequency;

    always @(posedge init_start) begin
      if (dfi_rst_n === 1'b1) begin
        start_rose(p);
      end
    end

    always @(negedge init_start) begin
      if (dfi_rst_n === 1'b1) begin
        start_fell(p);
      end
    end

    always @(negedge init_complete) begin
      if (dfi_rst_n === 1'b1) begin
        complete_fell(p);
      end
    end

    always @(posedge init_complete) begin
      if (dfi_rst_n === 1'b1) begin
        complete_rose(p);
      end
    end

    // the PHY takes frequency with init_start, so it must hold until the fall
    always @(frequency) begin
      if (dfi_rst_n === 1'b1 && handshake[p] == HANDSHAKE_CHANGE && !change_fell[p]
          && frequency != change_frequency[p]) begin
        handshake_error($sformatf("PC%0d: frequency moved from %0d to %0d while init_start was high", p,
                                  change_frequency[p], frequency));
      end
    end
  end

  // where a group stands in a change, from its ports
  function automatic string group_phase(int p);
    logic init_start;
    logic lp_ctrl_req;
    init_start = p == 0 ? dfi0_init_start : dfi1_init_start;
    lp_ctrl_req = p == 0 ? dfi0_lp_ctrl_req : dfi1_lp_ctrl_req;
    case (handshake[p])
      HANDSHAKE_CHANGE: begin
        if (!change_lowered[p]) begin
          return "init_start high";
        end
        return change_fell[p] ? "init_start lowered" : "init_complete low";
      end
      HANDSHAKE_RUN: begin
        if (!lp_ctrl_req) begin
          return "running";
        end
        return change_woken[p] ? "leaving self-refresh" : "in self-refresh";
      end
      default: return init_start ? "initializing" : "in reset";
    endcase
  endfunction

  // clear the wake flag once the group leaves self-refresh
  always @(negedge dfi0_lp_ctrl_req) change_woken[0] = 0;
  always @(negedge dfi1_lp_ctrl_req) change_woken[1] = 0;

  // Poll STATUS until the rate is settled on the wanted value, then check
  // that CTRL, STATUS, both PHYs and the clock of the DFI outputs agree.
  task automatic rate_settle(bit target, string label);
    logic [31:0] status;
    logic [31:0] control;
    longint      start;
    start = core_cycle;
    do begin
      #200;
      status_read(status);
    end while ((status[0] != target || status[1]) && core_cycle - start < 40000);
    u_apb.read(REG_CTRL, control);
    if (status[0] != target || status[1] || control[0] != target || phy_rate != {2{target}}) begin
      report_error($sformatf("%s: rate not settled on %0d: CTRL %h, STATUS %h, PHY rate %b", label, target, control,
                             status, phy_rate));
    end
    if (handshake[0] != HANDSHAKE_RUN || handshake[1] != HANDSHAKE_RUN) begin
      report_error($sformatf("%s: handshake not finished: PC0 %s, PC1 %s", label, group_phase(0), group_phase(1)));
    end
  endtask

  // run traffic for a while and check that the DFI outputs move on the clock
  // of the rate
  task automatic traffic_on_rate(bit target, longint duration_ps, string label);
    longint since;
    since = time_ps();
    if (!traffic_on) begin
      traffic_on = 1;
      fork
        run_traffic();
      join_none
    end
    #(duration_ps * 1ps);
    stop_traffic(0);
    wait_drain();
    if (clock_seen_ps <= since || clock_seen != target) begin
      report_error($sformatf("%s: DFI outputs last moved on %s at %0d ps, rate %0d", label, clock_name(clock_seen),
                             clock_seen_ps, target));
    end
  endtask

  function automatic void print_rate_summary();
    $display("rate monitor: %0d DFI output moves on dfi_clk_fast and %0d on dfi_clk_slow, %0d+%0d changes completed, %0d handshake and %0d clock errors",
             clock_moves[0], clock_moves[1], changes_completed[0], changes_completed[1], handshake_errors, clock_errors);
  endfunction

  // ---------------------------------------------------------------
  // core_reset_in_rate_change: a core reset 0 to 400 DFI cycles after the
  // CTRL write that asks for the other rate, held 4 to 24 core cycles

  localparam int RATE_RESET_ROUNDS = 64;
  localparam int RATE_RESET_SPAN   = 400;

  task automatic test_core_reset_in_rate_change();
    bit          target;
    logic [31:0] status;
    logic [42:0] sector;
    longint      write_ps;
    longint      reset_ps;
    longint      offset_ps;
    longint      hold_ps;
    longint      stratum_ps;
    int          steps;
    int          step;
    int          hold;
    string       phase [2];
    int unsigned within_change [2];
    int unsigned taken [2];
    int          step_order [2][];

    rate_checks_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 40;
    axi_ready_percent = 90;
    bring_up();
    make_pool(1);
    warm(traffic_pool);
    traffic_write_percent = 40;
    steps = RATE_RESET_ROUNDS / 2;
    within_change = '{0, 0};
    taken = '{0, 0};

    // shuffle the strata of each direction
    for (int direction = 0; direction < 2; direction++) begin
      step_order[direction] = new[steps];
      for (int i = 0; i < steps; i++) begin
        step_order[direction][i] = i;
      end
      for (int i = steps - 1; i > 0; i--) begin
        int j;
        int kept;
        j = $urandom_range(0, i);
        kept = step_order[direction][i];
        step_order[direction][i] = step_order[direction][j];
        step_order[direction][j] = kept;
      end
    end

    for (int round = 0; round < RATE_RESET_ROUNDS; round++) begin
      status_read(status);
      target = !status[0];

      // start the change under traffic
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      #($urandom_range(200, 500) * 1ns);
      u_apb.write(REG_CTRL, {31'h0, target});
      write_ps = time_ps() - 500;

      // one stratum of 0 to 400 DFI cycles of the old rate, in shuffled order
      step = step_order[target][taken[target] % steps];
      taken[target]++;
      stratum_ps = longint'(RATE_RESET_SPAN) * period_of(!target) / steps;
      offset_ps = step * stratum_ps + longint'($urandom_range(0, int'(stratum_ps) - 1));
      hold = 4 + (round * 7 + $urandom_range(0, 6)) % 21;
      if (write_ps + offset_ps > time_ps()) begin
        #((write_ps + offset_ps - time_ps()) * 1ps);
      end

      core_rst_n = 0;
      reset_ps = time_ps();
      stop_traffic(1);
      for (int p = 0; p < 2; p++) begin
        phase[p] = group_phase(p);
      end
      if (handshake[0] == HANDSHAKE_CHANGE && handshake[1] == HANDSHAKE_CHANGE) begin
        within_change[target]++;
      end
      $display("[%0.2f us] round %0d: change to %s, core reset %0d DFI cycles after the CTRL write, held %0d core cycles; PC0 %s, PC1 %s",
               now_us(), round, target ? "slow" : "fast", (reset_ps - write_ps) / period_of(!target), hold, phase[0],
               phase[1]);
      hold_ps = longint'(hold) * core_period_ps();
      #(hold_ps * 1ps);
      core_rst_n = 1;

      // the change ends on the CTRL rate, and traffic runs on it
      wait_ready();
      sector = traffic_pool[$urandom_range(0, traffic_pool.size() - 1)];
      access_after("core reset", sector, reset_ps);
      rate_settle(target, $sformatf("round %0d", round));
      traffic_on_rate(target, 300000, $sformatf("round %0d", round));
      status_read(status);
      $display("[%0.2f us] round %0d: rate %0d, STATUS %h, PHY rate %b, DFI outputs on %s", now_us(), round, target,
               status, phy_rate, clock_name(clock_seen));
    end

    warm(traffic_pool);
    $display("[%0.2f us] %0d rounds, %0d resets in a change to slow and %0d in a change to fast with both groups inside the handshake",
             now_us(), RATE_RESET_ROUNDS, within_change[1], within_change[0]);
    print_rate_summary();
    for (int direction = 0; direction < 2; direction++) begin
      if (within_change[direction] == 0) begin
        report_error($sformatf("no core reset of the sweep fell with both groups inside a change to %s",
                               direction ? "slow" : "fast"));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // dfi_reset_at_clock_switch: a DFI reset of three fast periods whose fall
  // is swept over 2.47 to 2.87 ns after the later init_complete fall of a
  // change from fast to slow, so around the DFI edge two fast periods later
  // on which that group stops for the clock switch

  localparam int     SWITCH_RESET_ROUNDS = 64;
  localparam longint SWITCH_OFFSET_FIRST = 2470;
  localparam longint SWITCH_OFFSET_SPAN  = 400;
  localparam longint SWITCH_RESET_HOLD   = 3750;

  task automatic test_dfi_reset_at_clock_switch();
    longint      offset_ps;
    longint      fall_ps;
    longint      reset_ps;
    longint      core_edge_ps;
    longint      start;
    int unsigned lows;
    int unsigned inits;
    int unsigned resets;
    bit          stay_slow;

    rate_checks_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 40;
    axi_ready_percent = 90;
    bring_up();
    make_pool(1);
    warm(traffic_pool);
    traffic_write_percent = 40;
    inits = fast_inits_after_reset;
    resets = dfi_reset_count;
    traffic_on = 1;
    fork
      run_traffic();
    join_none

    for (int round = 0; round < SWITCH_RESET_ROUNDS; round++) begin
      offset_ps = SWITCH_OFFSET_FIRST + longint'(round) * SWITCH_OFFSET_SPAN / SWITCH_RESET_ROUNDS
                  + $urandom_range(0, SWITCH_OFFSET_SPAN / SWITCH_RESET_ROUNDS - 1);
      stay_slow = round % 8 == 7;

      // ask for slow under traffic
      #($urandom_range(100, 400) * 1ns);
      lows = both_low_count;
      u_apb.write(REG_CTRL, 32'h1);

      // wait for both PHYs to lower init_complete
      start = core_cycle;
      while (both_low_count == lows && core_cycle - start < 40000) begin
        @(posedge dfi_clk_fast);
      end
      if (both_low_count == lows) begin
        report_error($sformatf("round %0d: init_complete of both groups not low within 40000 core cycles", round));
        break;
      end
      fall_ps = both_low_ps;
      if (fall_ps + offset_ps > time_ps()) begin
        #((fall_ps + offset_ps - time_ps()) * 1ps);
      end

      dfi_rst_n = 0;
      reset_ps = time_ps();
      @(posedge core_clk);
      core_edge_ps = time_ps() - reset_ps;
      #((SWITCH_RESET_HOLD - core_edge_ps) * 1ps);
      dfi_rst_n = 1;
      $display("[%0.2f us] round %0d: DFI reset %0d ps after PC%0d lowered init_complete, the later of the two, core_clk rose %0d ps into it",
               now_us(), round, reset_ps - fall_ps, later_low_group, core_edge_ps);

      // Most rounds return CTRL to fast at once, so that the DFI side stays on
      // the fast rate it restarts at. Every eighth round lets the block
      // change to slow by itself first.
      if (stay_slow) begin
        rate_settle(1, $sformatf("round %0d after the DFI reset", round));
        traffic_on_rate(1, 300000, $sformatf("round %0d after the DFI reset", round));
        traffic_on = 1;
        fork
          run_traffic();
        join_none
      end
      u_apb.write(REG_CTRL, 32'h0);
      rate_settle(0, $sformatf("round %0d back to fast", round));
      if (round % 8 == 0 || stay_slow) begin
        $display("[%0.2f us] round %0d: %0d of %0d inits after a DFI reset on dfi_clk_fast at frequency 0", now_us(),
                 round, fast_inits_after_reset - inits, 2 * (dfi_reset_count - resets));
      end
    end
    traffic_on_rate(0, 300000, "after the last round");

    warm(traffic_pool);
    $display("[%0.2f us] %0d DFI resets at the clock switch, %0d inits after them on dfi_clk_fast at frequency 0, %0d DFI output moves on the wrong clock",
             now_us(), dfi_reset_count - resets, fast_inits_after_reset - inits, clock_errors);
    print_rate_summary();
    if (fast_inits_after_reset - inits != 2 * (dfi_reset_count - resets) || dfi_reset_count - resets != SWITCH_RESET_ROUNDS) begin
      report_error($sformatf("%0d DFI resets, %0d inits after them on dfi_clk_fast at frequency 0, %0d expected",
                             dfi_reset_count - resets, fast_inits_after_reset - inits, 2 * SWITCH_RESET_ROUNDS));
    end
  endtask

  task automatic run_repair_rate(string name, output bit known);
    known = 1;
    case (name)
      "core_reset_in_rate_change": test_core_reset_in_rate_change();
      "dfi_reset_at_clock_switch": test_dfi_reset_at_clock_switch();
      default: known = 0;
    endcase
  endtask
