// Repair runs: dfi

  // ---------------------------------------------------------------
  // DRAM state record at the ports
  //
  // Commands are recorded as the PHY takes them, on the edge after the port
  // drives them, and the record is kept through every reset because the DRAM
  // keeps its state. The runs below turn it on before the bring-up. The tRFC
  // check counts in time, so it holds across resets and rate changes.

  bit          dram_record_on = 0;
  bit          dram_record_self_refresh [2] = '{0, 0};
  longint      dram_record_sre_ps [2] = '{-1, -1};
  longint      dram_record_refresh_ps [2] = '{-1, -1};
  longint      dram_record_rfc_ps [2] = '{0, 0};
  string       dram_record_refresh_name [2] = '{"", ""};
  bit          dram_record_first_due [2] = '{0, 0};
  longint      dram_record_handshake_ps [2] = '{-1, -1};
  int unsigned dram_record_first_count [2] = '{0, 0};
  int unsigned dram_record_sre_count [2] = '{0, 0};
  int unsigned dram_record_srx_count [2] = '{0, 0};
  int unsigned dram_record_command_count [2] = '{0, 0};
  int unsigned dram_record_errors = 0;
  longint      dram_record_least_gap_ps [2] = '{-1, -1};

  function automatic string dram_command_name(bit column, logic [2:0] command);
    if (column) begin
      return command == 3'd1 ? "RD" : command == 3'd2 ? "WR" : $sformatf("column command %0d", command);
    end
    case (command)
      3'd1: return "ACT";
      3'd2: return "PRE";
      3'd3: return "PREA";
      3'd4: return "REFab";
      3'd5: return "SRE";
      3'd6: return "SRX";
      default: return $sformatf("row command %0d", command);
    endcase
  endfunction

  function automatic void dram_record_fail(string message);
    dram_record_errors++;
    report_error(message);
  endfunction

  // judge one command that the PHY takes now, then update the record
  function automatic void dram_record_take(int p, bit column, logic [2:0] command);
    longint now;
    longint gap;
    string  name;
    string  state;
    string  expected;
    bit     is_srx;
    now = time_ps();
    name = dram_command_name(column, command);
    is_srx = !column && command == 3'd6;
    dram_record_command_count[p]++;
    if (dram_record_self_refresh[p]) begin
      state = $sformatf("the PHY took SRE at %0d ps and no SRX since", dram_record_sre_ps[p]);
      expected = "SRX";
    end else begin
      state = "the PHY took no SRE since the last SRX";
      expected = "PREA";
    end

    // order after a handshake, self-refresh entry and exit
    if (dram_record_first_due[p]) begin
      dram_record_first_due[p] = 0;
      dram_record_first_count[p]++;
      if (column || command != (dram_record_self_refresh[p] ? 3'd6 : 3'd3)) begin
        dram_record_fail($sformatf("PC%0d: first command after the initialization handshake (ended %0d ps) is %s at %0d ps, %s expected because %s",
                                   p, dram_record_handshake_ps[p], name, now, expected, state));
      end
    end else if (dram_record_self_refresh[p] && !is_srx) begin
      dram_record_fail($sformatf("PC%0d: %s at %0d ps to a DRAM in self-refresh (%s)", p, name, now, state));
    end else if (!dram_record_self_refresh[p] && is_srx) begin
      dram_record_fail($sformatf("PC%0d: SRX at %0d ps outside self-refresh (%s)", p, now, state));
    end

    // tRFC, and tXS taken as tRFC
    if (dram_record_refresh_ps[p] >= 0) begin
      gap = now - dram_record_refresh_ps[p];
      if (dram_record_least_gap_ps[p] < 0 || gap < dram_record_least_gap_ps[p]) begin
        dram_record_least_gap_ps[p] = gap;
      end
      if (gap < dram_record_rfc_ps[p]) begin
        dram_record_fail($sformatf("PC%0d: %s at %0d ps is %0d ps after the %s taken at %0d ps, within tRFC (%0d ps)", p,
                                   name, now, gap, dram_record_refresh_name[p], dram_record_refresh_ps[p],
                                   dram_record_rfc_ps[p]));
      end
    end

    // update the record
    if (!column && command == 3'd5) begin
      dram_record_self_refresh[p] = 1;
      dram_record_sre_ps[p] = now;
      dram_record_sre_count[p]++;
    end
    if (is_srx) begin
      dram_record_self_refresh[p] = 0;
      dram_record_srx_count[p]++;
    end
    if (is_srx || (!column && command == 3'd4)) begin
      dram_record_refresh_ps[p] = now;
      dram_record_refresh_name[p] = name;
      dram_record_rfc_ps[p] = longint'(phy_rate[p] ? timing_slow.rfc : timing_fast.rfc) * dfi_period_ps(p);
    end
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_dram_record
    logic       phy_clock;
    logic [2:0] row_cmd;
    logic [1:0] col_cmd;
    logic       init_complete;
    logic       complete_before = 0;
    assign phy_clock = phy_rate[p] ? dfi_clk_slow : dfi_clk_fast;
    assign row_cmd = p == 0 ? dfi0_row_cmd : dfi1_row_cmd;
    assign col_cmd = p == 0 ? dfi0_col_cmd : dfi1_col_cmd;
    assign init_complete = p == 0 ? dfi0_init_complete : dfi1_init_complete;

    always @(posedge phy_clock) begin
      if (dram_record_on && dfi_rst_n) begin
        if (init_complete && !complete_before) begin
          dram_record_first_due[p] = 1;
          dram_record_handshake_ps[p] = time_ps();
        end
        if (row_cmd != 3'd0) begin
          dram_record_take(p, 0, row_cmd);
        end
        if (col_cmd != 2'd0) begin
          dram_record_take(p, 1, {1'b0, col_cmd});
        end
      end
      complete_before = init_complete && dfi_rst_n;
    end
  end

  function automatic string dram_record_state(int p);
    string state;
    state = dram_record_self_refresh[p] ? "in self-refresh" : "out of self-refresh";
    return state;
  endfunction

  // The PHY model keeps its wait for ctrlupd_req through a DFI reset, but a
  // PHY reset with dfi_rst_n has nothing left to update. Clear that wait at
  // each DFI reset of these runs, because their resets cut rate changes
  // between SRX and ctrlupd_req.
  always @(negedge dfi_rst_n) begin
    if (dram_record_on) begin
      u_hbm0.ctrlupd_expected = 0;
      u_hbm1.ctrlupd_expected = 0;
    end
  end

  function automatic void dram_record_summary();
    for (int p = 0; p < 2; p++) begin
      $display("DRAM record: PC%0d %0d commands taken, %0d SRE, %0d SRX, %0d first commands after a handshake judged, least gap after a REFab or SRX %0d ps, %s",
               p, dram_record_command_count[p], dram_record_sre_count[p], dram_record_srx_count[p],
               dram_record_first_count[p], dram_record_least_gap_ps[p], dram_record_state(p));
    end
    $display("DRAM record: %0d errors", dram_record_errors);
  endfunction

  // Stop a sweep after a failed round. The DRAM state is then wrong, and
  // every later command would repeat the same error.
  function automatic void dram_record_stop(int round);
    $display("[%0.2f us] round %0d failed, the sweep stops here and the DRAM record is no longer checked", now_us(),
             round);
    dram_record_summary();
    dram_record_on = 0;
  endfunction

  // ---------------------------------------------------------------
  // helpers of the runs below

  // Wait until the block runs at the rate asked for, with the tag
  // initializer done, both groups initialized and no reset or change left.
  task automatic dram_record_settle(bit target, string label);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    do begin
      #200ns;
      status_read(status);
    end while ((status[0] != target || status[1] || status[6:2] != 5'b00111 || phy_rate != {2{target}})
               && core_cycle - start < 40000);
    if (status[0] != target || status[1] || status[6:2] != 5'b00111 || phy_rate != {2{target}}) begin
      report_error($sformatf("%s: block not settled at the %s rate: STATUS %h, PHY rate %b", label,
                             target ? "slow" : "fast", status, phy_rate));
    end
  endtask

  // wait until both groups have taken their first command after a handshake
  task automatic dram_record_wait_first(int unsigned first_before [2], string label);
    longint start;
    start = time_ps();
    while ((dram_record_first_count[0] == first_before[0] || dram_record_first_count[1] == first_before[1])
           && time_ps() - start < 64'd5000000) begin
      @(posedge core_clk);
    end
    if (dram_record_first_count[0] == first_before[0] || dram_record_first_count[1] == first_before[1]) begin
      report_error($sformatf("%s: no first command after the initialization handshake in 5 us (PC0 %0d, PC1 %0d judged)",
                             label, dram_record_first_count[0], dram_record_first_count[1]));
    end
  endtask

  // eight sectors on row 3, four banks of each pseudo-channel
  function automatic void dram_record_pool(ref logic [42:0] pool [$]);
    pool.delete();
    for (int pc = 0; pc < 2; pc++) begin
      for (int bank = 0; bank < 4; bank++) begin
        pool.push_back(sector_at(pc, bank, bank, 3, 2 * bank + pc));
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // sr_record_srx_cut, sr_record_sre_cut: a DFI reset cuts the SRX or the
  // SRE of a rate change on dfi1_row_cmd. Rounds 0 to 7 assert dfi_rst_n
  // after the DFI edge that drives the command and before the edge on which
  // the PHY would take it, at offsets spread over that cycle. Rounds 8 to 11
  // assert it within one core cycle after the PHY has taken the command.
  // The rate alternates, so each command is cut at both rates.

  localparam int CUT_BEFORE_ROUNDS = 8;
  localparam int CUT_AFTER_ROUNDS  = 4;

  task automatic test_sr_record_cut(bit cut_srx);
    logic [42:0] pool [$];
    logic [2:0]  code;
    string       command;
    string       moment;
    bit          target;
    bit          taken_expected;
    bit          taken;
    int          rounds;
    int          errors_before;
    int unsigned first_before [2];
    int unsigned count_before;
    longint      period;
    longint      driven_ps;
    longint      offset_ps;
    longint      start;

    code = cut_srx ? 3'd6 : 3'd5;
    command = cut_srx ? "SRX" : "SRE";
    rounds = CUT_BEFORE_ROUNDS + CUT_AFTER_ROUNDS;
    dram_record_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    dram_record_pool(pool);
    warm(pool);
    target = 0;

    for (int round = 0; round < rounds; round++) begin
      target = !target;
      errors_before = error_count;

      // write the pool, so that the read-back shows the DRAM kept it
      foreach (pool[i]) begin
        send(make_request(1, pool[i], random_mask()));
      end
      wait_drain();

      // ask for the change and find the command on the port
      count_before = cut_srx ? dram_record_srx_count[1] : dram_record_sre_count[1];
      u_apb.write(REG_CTRL, {31'h0, target});
      start = time_ps();
      while (dfi1_row_cmd != code && time_ps() - start < 64'd10000000) begin
        @(dfi1_row_cmd or posedge core_clk);
      end
      if (dfi1_row_cmd != code) begin
        report_error($sformatf("round %0d: no %s on dfi1_row_cmd within 10 us of the rate change to %s", round,
                               command, target ? "slow" : "fast"));
        break;
      end
      driven_ps = time_ps();
      period = dfi_period_ps(1);

      // assert dfi_rst_n before the PHY takes it, or just after
      if (round < CUT_BEFORE_ROUNDS) begin
        offset_ps = period * (2 * round + 1) / 16 + longint'($urandom_range(0, 30)) - 15;
        taken_expected = 0;
      end else begin
        offset_ps = period + 30 + 220 * (round - CUT_BEFORE_ROUNDS) + longint'($urandom_range(0, 150));
        taken_expected = 1;
      end
      #(offset_ps * 1ps);
      dfi_rst_n = 0;
      moment = taken_expected ? "after" : "before";
      $display("[%0.2f us] round %0d: %s to %s driven on dfi1_row_cmd at %0d ps, DFI reset %0d ps later, %s the PHY takes it (DFI period %0d ps)",
               now_us(), round, command, target ? "slow" : "fast", driven_ps, offset_ps, moment, period);
      #((5000 + $urandom_range(0, 1000)) * 1ps);
      dfi_rst_n = 1;
      taken = (cut_srx ? dram_record_srx_count[1] : dram_record_sre_count[1]) != count_before;
      if (taken != taken_expected) begin
        report_error($sformatf("round %0d: the PHY %s the %s, against the aim of the round", round,
                               taken ? "took" : "did not take", command));
      end

      // judge the first command after the handshake, then let the change finish
      first_before = dram_record_first_count;
      dram_record_wait_first(first_before, $sformatf("round %0d", round));
      $display("[%0.2f us] round %0d: first commands after the handshake judged, DRAM record PC0 %s, PC1 %s", now_us(),
               round, dram_record_state(0), dram_record_state(1));
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      dram_record_settle(target, $sformatf("round %0d", round));

      // read the pool back through the DRAM
      foreach (pool[i]) begin
        send_read(pool[i]);
      end
      wait_drain();
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d passed, pool read back at the %s rate", now_us(), round,
               target ? "slow" : "fast");
    end
    if (dram_record_on) begin
      dram_record_summary();
    end
  endtask

  // ---------------------------------------------------------------
  // txs_core_reset_in_dfi_reset: a rate change completes with SRX, dfi_rst_n
  // falls 20 to 80 ns after the PHY takes it on dfi1_row_cmd, core_rst_n
  // falls 4 to 14 core cycles later and rises while dfi_rst_n is still low.
  // The first command after the handshake must not come within tRFC (tXS)
  // of the SRX.

  localparam int TXS_ROUNDS = 6;

  task automatic test_txs_core_reset_in_dfi_reset();
    logic [42:0] pool [$];
    bit          target;
    int          errors_before;
    int          core_delay;
    int          core_hold;
    int unsigned first_before [2];
    int unsigned count_before;
    longint      srx_taken_ps;
    longint      dfi_offset_ps;
    longint      start;

    dram_record_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    dram_record_pool(pool);
    warm(pool);
    target = 0;

    for (int round = 0; round < TXS_ROUNDS; round++) begin
      target = !target;
      errors_before = error_count;

      // change the rate and wait for the PHY to take PC1's SRX
      count_before = dram_record_srx_count[1];
      u_apb.write(REG_CTRL, {31'h0, target});
      start = time_ps();
      while (dram_record_srx_count[1] == count_before && time_ps() - start < 64'd10000000) begin
        @(posedge core_clk);
      end
      if (dram_record_srx_count[1] == count_before) begin
        report_error($sformatf("round %0d: PC1 took no SRX within 10 us of the rate change", round));
        break;
      end
      srx_taken_ps = dram_record_refresh_ps[1];

      // DFI reset 20 to 80 ns after the SRX, core reset inside it
      dfi_offset_ps = 20000 + 60000 * round / (TXS_ROUNDS - 1) + longint'($urandom_range(0, 900));
      core_delay = 4 + 2 * round;
      core_hold = 3 + $urandom_range(0, 2);
      #((srx_taken_ps + dfi_offset_ps - time_ps()) * 1ps);
      dfi_rst_n = 0;
      repeat (core_delay) @(posedge core_clk);
      #($urandom_range(100, 800) * 1ps);
      core_rst_n = 0;
      repeat (core_hold) @(posedge core_clk);
      #($urandom_range(100, 800) * 1ps);
      core_rst_n = 1;
      #($urandom_range(1000, 4000) * 1ps);
      dfi_rst_n = 1;
      $display("[%0.2f us] round %0d: rate change to %s, PC1 SRX taken at %0d ps, DFI reset %0d ps after it, core reset %0d core cycles into it for %0d cycles",
               now_us(), round, target ? "slow" : "fast", srx_taken_ps, dfi_offset_ps, core_delay, core_hold);

      // judge the first command after the handshake
      first_before = dram_record_first_count;
      dram_record_wait_first(first_before, $sformatf("round %0d", round));
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      dram_record_settle(target, $sformatf("round %0d", round));
      wait_ready();

      // read the pool through the DRAM again
      foreach (pool[i]) begin
        send_read(pool[i]);
      end
      wait_drain();
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d passed, PC0 first command %0d ps and PC1 %0d ps after its last REFab or SRX at the least",
               now_us(), round, dram_record_least_gap_ps[0], dram_record_least_gap_ps[1]);
    end
    if (dram_record_on) begin
      dram_record_summary();
    end
  endtask

  // ---------------------------------------------------------------
  // trfc_refab_core_then_dfi_reset: the PHY takes a REFab on dfi0_row_cmd,
  // core_rst_n falls 0.2 to 5 ns later, and dfi_rst_n falls 20 to 200 ns
  // after the REFab, within its tRFC. In even rounds the core reset ends
  // before the DFI reset starts, in odd rounds it ends inside it.

  localparam int REFAB_ROUNDS = 6;

  task automatic test_trfc_refab_core_then_dfi_reset();
    logic [42:0] pool [$];
    bit          overlap;
    int          errors_before;
    int unsigned first_before [2];
    longint      taken_ps;
    longint      core_offset_ps;
    longint      dfi_offset_ps;
    longint      start;

    dram_record_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    dram_record_pool(pool);
    warm(pool);

    for (int round = 0; round < REFAB_ROUNDS; round++) begin
      errors_before = error_count;
      overlap = round % 2;

      // find the next REFab driven on dfi0_row_cmd
      start = time_ps();
      @(posedge core_clk);
      while (dfi0_row_cmd != 3'd4 && time_ps() - start < 2 * refresh_interval_ps()) begin
        @(dfi0_row_cmd or posedge core_clk);
      end
      if (dfi0_row_cmd != 3'd4) begin
        report_error($sformatf("round %0d: no REFab on dfi0_row_cmd within two tREFI", round));
        break;
      end
      taken_ps = time_ps() + dfi_period_ps(0);

      // core reset just after the PHY takes it, DFI reset within its tRFC
      core_offset_ps = 200 + longint'($urandom_range(0, 4800));
      dfi_offset_ps = 20000 + 36000 * round + longint'($urandom_range(0, 900));
      #((taken_ps + core_offset_ps - time_ps()) * 1ps);
      core_rst_n = 0;
      if (!overlap) begin
        repeat (4 + $urandom_range(0, 2)) @(posedge core_clk);
        core_rst_n = 1;
      end
      #((taken_ps + dfi_offset_ps - time_ps()) * 1ps);
      dfi_rst_n = 0;
      if (overlap) begin
        repeat (3 + $urandom_range(0, 2)) @(posedge core_clk);
        core_rst_n = 1;
      end
      #((5000 + $urandom_range(0, 1000)) * 1ps);
      dfi_rst_n = 1;
      $display("[%0.2f us] round %0d: PC0 REFab taken at %0d ps, core reset %0d ps and DFI reset %0d ps after it, core reset %s",
               now_us(), round, taken_ps, core_offset_ps, dfi_offset_ps,
               overlap ? "released inside the DFI reset" : "released before the DFI reset");
      if (refab_ps[0].size() == 0 || refab_ps[0][$] != taken_ps) begin
        report_error($sformatf("round %0d: the PHY did not take the REFab at %0d ps", round, taken_ps));
      end

      // judge the first command after the handshake
      first_before = dram_record_first_count;
      dram_record_wait_first(first_before, $sformatf("round %0d", round));
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      dram_record_settle(0, $sformatf("round %0d", round));
      wait_ready();

      // read the pool through the DRAM again
      foreach (pool[i]) begin
        send_read(pool[i]);
      end
      wait_drain();
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d passed", now_us(), round);
    end
    if (dram_record_on) begin
      dram_record_summary();
    end
  endtask

  // ---------------------------------------------------------------
  // Exit from self-refresh after a DFI reset, at the ports
  //
  // Each DFI reset arms this check for both groups. When the record shows the
  // DRAM in self-refresh as init_start falls after the handshake, SRX must be
  // driven in the next DFI cycle, so the PHY takes it on the second edge on
  // which it sees init_start low. The next command must be PREA, no sooner
  // than tXS after the SRX (tRFC of the fast set in dfi_clk_fast cycles).
  // Otherwise the first command must be PREA, no sooner than tRFC after the
  // edge that drove init_start low.

  localparam int EXIT_IDLE = 0;
  localparam int EXIT_INIT = 1;
  localparam int EXIT_SRX  = 2;
  localparam int EXIT_NEXT = 3;
  localparam int EXIT_PREA = 4;

  bit          exit_check_on = 0;
  int          exit_stage [2] = '{EXIT_IDLE, EXIT_IDLE};
  logic        exit_start_before [2] = '{1'b0, 1'b0};
  longint      exit_fall_ps [2] = '{-1, -1};
  longint      exit_srx_ps [2] = '{-1, -1};
  int unsigned exit_srx_count [2] = '{0, 0};
  int unsigned exit_prea_count [2] = '{0, 0};
  longint      exit_least_gap_ps [2] = '{-1, -1};
  longint      exit_last_gap_ps [2] = '{-1, -1};
  int unsigned exit_direct_count [2] = '{0, 0};
  longint      exit_least_wait_ps [2] = '{-1, -1};
  longint      exit_last_wait_ps [2] = '{-1, -1};

  function automatic longint exit_txs_ps();
    return longint'(timing_fast.rfc) * 64'd1250;
  endfunction

  // judge one edge of a group as the PHY samples it
  function automatic void exit_sample(int p, logic init_start, logic [2:0] row_cmd, logic [1:0] col_cmd);
    longint now;
    longint gap;
    string  name;
    bit     busy;
    now = time_ps();
    busy = row_cmd != 3'd0 || col_cmd != 2'd0;
    name = row_cmd != 3'd0 ? dram_command_name(0, row_cmd) : dram_command_name(1, {1'b0, col_cmd});
    case (exit_stage[p])
      EXIT_INIT: begin
        if (busy) begin
          dram_record_fail($sformatf("PC%0d: %s taken at %0d ps after the DFI reset, before the DFI cycle after init_start fell",
                                     p, name, now));
        end
        if (exit_start_before[p] && !init_start) begin
          exit_fall_ps[p] = now - dfi_period_ps(p);
          exit_stage[p] = dram_record_self_refresh[p] ? EXIT_SRX : EXIT_PREA;
        end
      end
      EXIT_SRX: begin
        exit_stage[p] = EXIT_IDLE;
        if (row_cmd != 3'd6) begin
          dram_record_fail($sformatf("PC%0d: no SRX in the DFI cycle after init_start fell at %0d ps, the PHY takes %s at %0d ps from a DRAM in self-refresh since the SRE taken at %0d ps",
                                     p, exit_fall_ps[p], busy ? name : "no command", now, dram_record_sre_ps[p]));
        end else begin
          exit_srx_ps[p] = now;
          exit_srx_count[p]++;
          exit_stage[p] = EXIT_NEXT;
        end
      end
      EXIT_NEXT: begin
        if (busy) begin
          exit_stage[p] = EXIT_IDLE;
          gap = now - exit_srx_ps[p];
          exit_last_gap_ps[p] = gap;
          if (exit_least_gap_ps[p] < 0 || gap < exit_least_gap_ps[p]) begin
            exit_least_gap_ps[p] = gap;
          end
          if (row_cmd != 3'd3 || col_cmd != 2'd0) begin
            dram_record_fail($sformatf("PC%0d: %s at %0d ps is the first command after the SRX taken at %0d ps, PREA expected",
                                       p, name, now, exit_srx_ps[p]));
          end else begin
            exit_prea_count[p]++;
          end
          if (gap < exit_txs_ps()) begin
            dram_record_fail($sformatf("PC%0d: %s at %0d ps is %0d ps after the SRX taken at %0d ps, within tXS (%0d ps)",
                                       p, name, now, gap, exit_srx_ps[p], exit_txs_ps()));
          end
        end
      end
      EXIT_PREA: begin
        if (busy) begin
          exit_stage[p] = EXIT_IDLE;
          gap = now - exit_fall_ps[p];
          exit_last_wait_ps[p] = gap;
          if (exit_least_wait_ps[p] < 0 || gap < exit_least_wait_ps[p]) begin
            exit_least_wait_ps[p] = gap;
          end
          if (row_cmd != 3'd3 || col_cmd != 2'd0) begin
            dram_record_fail($sformatf("PC%0d: %s at %0d ps is the first command after init_start fell at %0d ps out of self-refresh, PREA expected",
                                       p, name, now, exit_fall_ps[p]));
          end else begin
            exit_direct_count[p]++;
          end
          if (gap < exit_txs_ps()) begin
            dram_record_fail($sformatf("PC%0d: %s at %0d ps is %0d ps after init_start fell at %0d ps, within tRFC (%0d ps)",
                                       p, name, now, gap, exit_fall_ps[p], exit_txs_ps()));
          end
        end
      end
      default: ;
    endcase
    exit_start_before[p] = init_start;
  endfunction

  always @(negedge dfi_rst_n) begin
    if (exit_check_on) begin
      exit_stage = '{EXIT_INIT, EXIT_INIT};
      exit_start_before = '{1'b0, 1'b0};
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_exit_order
    logic       phy_clock;
    logic [2:0] row_cmd;
    logic [1:0] col_cmd;
    logic       init_start;
    assign phy_clock = phy_rate[p] ? dfi_clk_slow : dfi_clk_fast;
    assign row_cmd = p == 0 ? dfi0_row_cmd : dfi1_row_cmd;
    assign col_cmd = p == 0 ? dfi0_col_cmd : dfi1_col_cmd;
    assign init_start = p == 0 ? dfi0_init_start : dfi1_init_start;

    always @(posedge phy_clock) begin
      if (exit_check_on && dfi_rst_n) begin
        exit_sample(p, init_start, row_cmd, col_cmd);
      end
    end
  end

  function automatic void exit_summary();
    for (int p = 0; p < 2; p++) begin
      $display("exit order: PC%0d %0d SRX in the cycle after init_start fell, %0d PREA after them, least gap %0d ps, tXS %0d ps",
               p, exit_srx_count[p], exit_prea_count[p], exit_least_gap_ps[p], exit_txs_ps());
      $display("exit order: PC%0d %0d PREA first out of self-refresh, least wait after init_start fell %0d ps, tRFC %0d ps",
               p, exit_direct_count[p], exit_least_wait_ps[p], exit_txs_ps());
    end
  endfunction

  // ---------------------------------------------------------------
  // sr_record_dfi_then_core_reset, sr_record_core_then_dfi_reset: a change
  // from fast to slow under traffic, and while both DRAMs are in its
  // self-refresh a DFI reset and a core reset overlap. With the DFI reset
  // first, core_rst_n falls 4 to 6 ns into it and rises inside it. With the
  // core reset first, dfi_rst_n falls 4 to 6 ns into it and rises before it.
  // The first reset falls 8 to 14 ns after both SREs are taken, 3 to 7 ns
  // after the clock switch, or 30 to 45 ns after it, in turn. Once CTRL has
  // brought the block to slow by itself, traffic runs and CTRL returns it to
  // fast for the next round.

  localparam int OVERLAP_ROUNDS = 6;

  // Hold a DFI reset that falls after the clock switch until 2.5 to 15 ns
  // past the end of the PHY model's 24-cycle initialization at the slow rate.
  // The model looks at dfi_rst_n only when that wait ends, and would take a
  // shorter reset for a completed change.
  localparam longint MODEL_INIT_PS = 24 * 2500;

  // wait until both groups show a level on init_start, false on time-out
  task automatic overlap_wait_start(logic level, longint limit_ps, output bit seen);
    longint start;
    start = time_ps();
    while ((dfi0_init_start !== level || dfi1_init_start !== level) && time_ps() - start < limit_ps) begin
      @(dfi0_init_start or dfi1_init_start or posedge core_clk);
    end
    seen = dfi0_init_start === level && dfi1_init_start === level;
  endtask

  // both records in self-refresh and no SRX on either port
  function automatic bit overlap_in_self_refresh();
    return dram_record_self_refresh[0] && dram_record_self_refresh[1] && dfi0_row_cmd != 3'd6
           && dfi1_row_cmd != 3'd6;
  endfunction

  function automatic void overlap_aim(int round, string what);
    if (!overlap_in_self_refresh()) begin
      report_error($sformatf("round %0d: %s at %0d ps outside the self-refresh of the change (PC0 %s, PC1 %s, row commands %0d and %0d)",
                             round, what, time_ps(), dram_record_state(0), dram_record_state(1), dfi0_row_cmd,
                             dfi1_row_cmd));
    end
  endfunction

  task automatic test_sr_record_overlap(bit dfi_first);
    logic [42:0] pool [$];
    string       anchor;
    string       first_reset;
    string       second_reset;
    bit          seen;
    int          errors_before;
    int          hold_cycles;
    int unsigned first_before [2];
    int unsigned srx_before [2];
    int unsigned sre_before [2];
    longint      anchor_ps;
    longint      offset_ps;
    longint      gap_ps;
    longint      fall_ps;
    longint      dfi_release_ps;
    longint      core_release_ps;
    longint      dfi_hold_until_ps;
    longint      start;

    dram_record_on = 1;
    exit_check_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    make_pool(1);
    warm(traffic_pool);
    dram_record_pool(pool);
    traffic_write_percent = 50;
    if (dfi_first) begin
      first_reset = "DFI reset";
      second_reset = "core reset";
    end else begin
      first_reset = "core reset";
      second_reset = "DFI reset";
    end
    $display("[%0.2f us] warm-up done, %0d sectors, %s first, %s inside it", now_us(), traffic_pool.size(),
             first_reset, second_reset);

    for (int round = 0; round < OVERLAP_ROUNDS; round++) begin
      errors_before = error_count;

      // ask for slow under traffic
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      #($urandom_range(300, 600) * 1ns);
      sre_before = dram_record_sre_count;
      u_apb.write(REG_CTRL, 32'h1);

      // wait for both SREs, then for the clock switch where the round needs it
      start = time_ps();
      while ((dram_record_sre_count[0] == sre_before[0] || dram_record_sre_count[1] == sre_before[1])
             && time_ps() - start < 64'd10000000) begin
        @(posedge core_clk);
      end
      if (dram_record_sre_count[0] == sre_before[0] || dram_record_sre_count[1] == sre_before[1]) begin
        report_error($sformatf("round %0d: both PHYs did not take SRE within 10 us of the change to slow", round));
        break;
      end
      anchor_ps = dram_record_sre_ps[0] > dram_record_sre_ps[1] ? dram_record_sre_ps[0] : dram_record_sre_ps[1];
      anchor = "both SREs taken";
      case (round % 3)
        0: offset_ps = 8000 + longint'($urandom_range(0, 6000));
        1: offset_ps = 3000 + longint'($urandom_range(0, 4000));
        default: offset_ps = 30000 + longint'($urandom_range(0, 15000));
      endcase
      if (round % 3 != 0) begin
        overlap_wait_start(1'b1, 64'd1000000, seen);
        if (seen) begin
          overlap_wait_start(1'b0, 64'd1000000, seen);
        end
        if (!seen) begin
          report_error($sformatf("round %0d: init_start of both groups did not rise and fall within 1 us of the SREs",
                                 round));
          break;
        end
        anchor_ps = time_ps();
        anchor = "the clock switch";
      end
      #((anchor_ps + offset_ps - time_ps()) * 1ps);

      // overlap the two resets while both DRAMs are in self-refresh
      first_before = dram_record_first_count;
      srx_before = exit_srx_count;
      fall_ps = time_ps();
      gap_ps = 4000 + longint'($urandom_range(0, 2000));
      hold_cycles = 4 + $urandom_range(0, 3);
      dfi_hold_until_ps = 0;
      if (round % 3 != 0) begin
        dfi_hold_until_ps = anchor_ps + MODEL_INIT_PS + longint'($urandom_range(2500, 15000));
      end
      overlap_aim(round, first_reset);
      if (dfi_first) begin
        dfi_rst_n = 0;
        #(gap_ps * 1ps);
        overlap_aim(round, second_reset);
        core_rst_n = 0;
        stop_traffic(1);
        repeat (hold_cycles) @(posedge core_clk);
        #($urandom_range(100, 800) * 1ps);
        core_rst_n = 1;
        core_release_ps = time_ps();
        #($urandom_range(8000, 20000) * 1ps);
        if (dfi_hold_until_ps > time_ps()) begin
          #((dfi_hold_until_ps - time_ps()) * 1ps);
        end
        dfi_rst_n = 1;
        dfi_release_ps = time_ps();
      end else begin
        core_rst_n = 0;
        stop_traffic(1);
        #(gap_ps * 1ps);
        overlap_aim(round, second_reset);
        dfi_rst_n = 0;
        #($urandom_range(10000, 20000) * 1ps);
        if (dfi_hold_until_ps > time_ps()) begin
          #((dfi_hold_until_ps - time_ps()) * 1ps);
        end
        dfi_rst_n = 1;
        dfi_release_ps = time_ps();
        repeat (hold_cycles) @(posedge core_clk);
        #($urandom_range(100, 800) * 1ps);
        core_rst_n = 1;
        core_release_ps = time_ps();
      end
      $display("[%0.2f us] round %0d: %s fell %0d ps after %s and the other %0d ps later, core reset released at %0d ps, DFI reset at %0d ps",
               now_us(), round, first_reset, fall_ps - anchor_ps, anchor, gap_ps,
               core_release_ps, dfi_release_ps);

      // judge the first commands after the handshake
      dram_record_wait_first(first_before, $sformatf("round %0d", round));
      start = time_ps();
      while ((exit_stage[0] != EXIT_IDLE || exit_stage[1] != EXIT_IDLE) && time_ps() - start < 64'd2000000) begin
        @(posedge core_clk);
      end
      if (exit_srx_count[0] == srx_before[0] || exit_srx_count[1] == srx_before[1]) begin
        report_error($sformatf("round %0d: SRX not taken first by both groups after the handshake (PC0 %0d, PC1 %0d)",
                               round, exit_srx_count[0] - srx_before[0], exit_srx_count[1] - srx_before[1]));
      end
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d: both groups sent SRX first, then PREA %0d ps and %0d ps after it", now_us(),
               round, exit_last_gap_ps[0], exit_last_gap_ps[1]);

      // CTRL still asks for slow, so the block changes by itself
      dram_record_settle(1, $sformatf("round %0d", round));
      wait_ready();
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      #($urandom_range(500, 900) * 1ns);
      stop_traffic(0);
      wait_drain();
      foreach (pool[i]) begin
        send(make_request(1, pool[i], random_mask()));
      end
      foreach (pool[i]) begin
        send_read(pool[i]);
      end
      wait_drain();
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end

      // back to fast for the next round
      u_apb.write(REG_CTRL, 32'h0);
      dram_record_settle(0, $sformatf("round %0d back to fast", round));
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d passed, traffic answered at the slow rate and the block back at the fast rate",
               now_us(), round);
    end
    exit_summary();
    if (dram_record_on) begin
      dram_record_summary();
    end
  endtask

  // ---------------------------------------------------------------
  // Helpers of the runs below

  // wait until no rate change, reset or initialization is left, at either rate
  task automatic apb_overlap_settle_any(string label, output bit slow);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    do begin
      #200ns;
      status_read(status);
    end while ((status[1] || status[6:2] != 5'b00111 || phy_rate != {2{status[0]}}) && core_cycle - start < 40000);
    if (status[1] || status[6:2] != 5'b00111 || phy_rate != {2{status[0]}}) begin
      report_error($sformatf("%s: block not settled: STATUS %h, PHY rate %b", label, status, phy_rate));
    end
    slow = status[0];
  endtask

  // wait until both groups have left the exit check after a handshake
  task automatic exit_wait_idle(string label);
    longint start;
    start = time_ps();
    while ((exit_stage[0] != EXIT_IDLE || exit_stage[1] != EXIT_IDLE) && time_ps() - start < 64'd2000000) begin
      @(posedge core_clk);
    end
    if (exit_stage[0] != EXIT_IDLE || exit_stage[1] != EXIT_IDLE) begin
      report_error($sformatf("%s: exit check not finished 2 us after the first commands (stages %0d and %0d)", label,
                             exit_stage[0], exit_stage[1]));
    end
  endtask

  // wait for both SREs of a change, false on time-out
  task automatic wait_both_sre(int unsigned sre_before [2], output bit seen);
    longint start;
    start = time_ps();
    while ((dram_record_sre_count[0] == sre_before[0] || dram_record_sre_count[1] == sre_before[1])
           && time_ps() - start < 64'd10000000) begin
      @(posedge core_clk);
    end
    seen = dram_record_sre_count[0] != sre_before[0] && dram_record_sre_count[1] != sre_before[1];
  endtask

  // traffic, then the pool written and read back at the current rate
  task automatic exercise_pool(logic [42:0] pool [$]);
    wait_ready();
    traffic_on = 1;
    fork
      run_traffic();
    join_none
    #($urandom_range(500, 900) * 1ns);
    stop_traffic(0);
    wait_drain();
    foreach (pool[i]) begin
      send(make_request(1, pool[i], random_mask()));
    end
    foreach (pool[i]) begin
      send_read(pool[i]);
    end
    wait_drain();
  endtask

  // ---------------------------------------------------------------
  // srx_in_core_reset_then_dfi_reset: a rate change, to slow and to fast in
  // turn, under traffic. core_rst_n falls 2 to 20 ns after the clock switch
  // and stays low until the PHY has taken SRX on both groups. Still inside
  // the core reset, dfi_rst_n falls 0.3 to 3 ns, 10 to 30 ns or 40 to 80 ns
  // after the later SRX, in turn, and is held 4 to 7 DFI cycles. The first
  // command of each group after the handshake must be PREA.

  localparam int SRX_CORE_ROUNDS = 6;

  task automatic test_srx_in_core_reset_then_dfi_reset();
    logic [42:0] pool [$];
    bit          target;
    bit          seen;
    int          errors_before;
    int          hold_cycles;
    int unsigned first_before [2];
    int unsigned direct_before [2];
    int unsigned sre_before [2];
    int unsigned srx_before [2];
    longint      srx_ps;
    longint      offset_ps;
    longint      dfi_hold_ps;
    longint      core_fall_ps;
    longint      start;

    dram_record_on = 1;
    exit_check_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    make_pool(1);
    warm(traffic_pool);
    dram_record_pool(pool);
    traffic_write_percent = 50;
    target = 0;
    $display("[%0.2f us] warm-up done, %0d sectors, SRX taken inside a core reset, DFI reset after it", now_us(),
             traffic_pool.size());

    for (int round = 0; round < SRX_CORE_ROUNDS; round++) begin
      target = !target;
      errors_before = error_count;

      // ask for the change under traffic
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      #($urandom_range(300, 600) * 1ns);
      sre_before = dram_record_sre_count;
      srx_before = dram_record_srx_count;
      u_apb.write(REG_CTRL, {31'h0, target});
      wait_both_sre(sre_before, seen);
      if (!seen) begin
        report_error($sformatf("round %0d: both PHYs did not take SRE within 10 us of the change to %s", round,
                               target ? "slow" : "fast"));
        break;
      end

      // Assert the core reset after the clock switch. The change waits for
      // the core side's report of the stop, which a core reset holds low, so
      // an earlier core reset would keep the SRX until its release.
      overlap_wait_start(1'b1, 64'd1000000, seen);
      if (seen) begin
        overlap_wait_start(1'b0, 64'd1000000, seen);
      end
      if (!seen) begin
        report_error($sformatf("round %0d: init_start of both groups did not rise and fall within 1 us of the SREs",
                               round));
        break;
      end
      #($urandom_range(2000, 20000) * 1ps);
      overlap_aim(round, "core reset");
      core_rst_n = 0;
      core_fall_ps = time_ps();
      stop_traffic(1);

      // the change completes inside the core reset
      start = time_ps();
      while ((dram_record_srx_count[0] == srx_before[0] || dram_record_srx_count[1] == srx_before[1])
             && time_ps() - start < 64'd10000000) begin
        @(posedge core_clk);
      end
      if (dram_record_srx_count[0] == srx_before[0] || dram_record_srx_count[1] == srx_before[1]) begin
        report_error($sformatf("round %0d: both PHYs did not take SRX within 10 us of the core reset", round));
        break;
      end
      srx_ps = dram_record_refresh_ps[0] > dram_record_refresh_ps[1] ? dram_record_refresh_ps[0] :
               dram_record_refresh_ps[1];

      // DFI reset inside the core reset, after both SRXs
      case (round % 3)
        0: offset_ps = 300 + longint'($urandom_range(0, 2700));
        1: offset_ps = 10000 + longint'($urandom_range(0, 20000));
        default: offset_ps = 40000 + longint'($urandom_range(0, 40000));
      endcase
      #((srx_ps + offset_ps - time_ps()) * 1ps);
      first_before = dram_record_first_count;
      direct_before = exit_direct_count;
      dfi_rst_n = 0;
      dfi_hold_ps = (4 + $urandom_range(0, 3)) * dfi_period_ps(0) + longint'($urandom_range(0, 500));
      #(dfi_hold_ps * 1ps);
      dfi_rst_n = 1;
      hold_cycles = 4 + $urandom_range(0, 3);
      repeat (hold_cycles) @(posedge core_clk);
      #($urandom_range(100, 800) * 1ps);
      core_rst_n = 1;
      $display("[%0.2f us] round %0d: change to %s, core reset at %0d ps, both SRXs taken in it by %0d ps, DFI reset %0d ps later for %0d ps, core reset released at %0d ps",
               now_us(), round, target ? "slow" : "fast", core_fall_ps, srx_ps, offset_ps, dfi_hold_ps, time_ps());

      // judge the first commands after the handshake
      dram_record_wait_first(first_before, $sformatf("round %0d", round));
      exit_wait_idle($sformatf("round %0d", round));
      if (exit_direct_count[0] == direct_before[0] || exit_direct_count[1] == direct_before[1]) begin
        report_error($sformatf("round %0d: PREA not taken first by both groups after the handshake (PC0 %0d, PC1 %0d)",
                               round, exit_direct_count[0] - direct_before[0], exit_direct_count[1] - direct_before[1]));
      end
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d: both groups sent PREA first, %0d ps and %0d ps after init_start fell", now_us(),
               round, exit_last_wait_ps[0], exit_last_wait_ps[1]);

      // the DFI reset returned the clock to fast, so a change to slow follows
      dram_record_settle(target, $sformatf("round %0d", round));
      exercise_pool(pool);
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d passed, traffic answered at the %s rate", now_us(), round,
               target ? "slow" : "fast");
    end
    exit_summary();
    if (dram_record_on) begin
      dram_record_summary();
    end
  endtask

  // ---------------------------------------------------------------
  // sr_record_apb_reset_overlap: a change from fast to slow under traffic,
  // and 8 to 14 ns after both SREs are taken two resets overlap while the
  // third stays released.
  //   round 0: apb_rst_n, then dfi_rst_n inside it
  //   round 1: apb_rst_n, then core_rst_n over its end once the clock has
  //            switched, then dfi_rst_n inside the core reset
  //   round 2: dfi_rst_n, then apb_rst_n inside it
  //   round 3: core_rst_n, then dfi_rst_n inside it, then apb_rst_n over the
  //            end of the core reset
  // SRX must come first after each handshake. In the last round all three
  // resets are asserted together once traffic at the fast rate has drained,
  // out of self-refresh, and PREA must come first.

  localparam int APB_OVERLAP_ROUNDS = 4;

  // Leave this many core cycles between the release of one reset and the
  // assertion of another, so that the synchronized copies on the core clock
  // never show all three asserted together.
  localparam int RESET_SYNC_MARGIN = 10;

  // fall of dfi_rst_n in the rounds that need the clock switch time
  longint apb_overlap_switch_ps;

  task automatic apb_overlap_watch_switch();
    bit seen;
    apb_overlap_switch_ps = -1;
    overlap_wait_start(1'b1, 64'd1000000, seen);
    if (seen) begin
      overlap_wait_start(1'b0, 64'd1000000, seen);
    end
    if (seen) begin
      apb_overlap_switch_ps = time_ps();
    end
  endtask

  task automatic test_sr_record_apb_reset_overlap();
    logic [42:0] pool [$];
    string       order;
    bit          seen;
    bit          slow;
    int          errors_before;
    int unsigned first_before [2];
    int unsigned srx_before [2];
    int unsigned direct_before [2];
    int unsigned sre_before [2];
    longint      anchor_ps;
    longint      apb_fall_ps;
    longint      first_fall_ps;
    longint      hold_until_ps;

    dram_record_on = 1;
    exit_check_on = 1;
    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();
    make_pool(1);
    warm(traffic_pool);
    dram_record_pool(pool);
    traffic_write_percent = 50;
    $display("[%0.2f us] warm-up done, %0d sectors, APB reset overlapping the others", now_us(),
             traffic_pool.size());

    for (int round = 0; round < APB_OVERLAP_ROUNDS; round++) begin
      errors_before = error_count;

      // ask for slow under traffic and wait for both SREs
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      #($urandom_range(300, 600) * 1ns);
      sre_before = dram_record_sre_count;
      u_apb.write(REG_CTRL, 32'h1);
      wait_both_sre(sre_before, seen);
      if (!seen) begin
        report_error($sformatf("round %0d: both PHYs did not take SRE within 10 us of the change to slow", round));
        break;
      end
      anchor_ps = dram_record_sre_ps[0] > dram_record_sre_ps[1] ? dram_record_sre_ps[0] : dram_record_sre_ps[1];
      fork
        apb_overlap_watch_switch();
      join_none
      hold_until_ps = anchor_ps + 8000 + longint'($urandom_range(0, 6000));
      #((hold_until_ps - time_ps()) * 1ps);

      // overlap two resets while both DRAMs are in self-refresh
      first_before = dram_record_first_count;
      srx_before = exit_srx_count;
      apb_fall_ps = -1;
      first_fall_ps = time_ps();
      overlap_aim(round, "first reset");
      case (round)
        0: begin
          order = "APB reset, DFI reset inside it";
          apb_rst_n = 0;
          apb_fall_ps = time_ps();
          #($urandom_range(4000, 6000) * 1ps);
          overlap_aim(round, "DFI reset");
          dfi_rst_n = 0;
          #($urandom_range(32000, 40000) * 1ps);
          apb_rst_n = 1;
          #($urandom_range(3000, 8000) * 1ps);
          dfi_rst_n = 1;
        end
        1: begin
          order = "APB reset, core reset over its end, DFI reset inside the core reset after the APB reset";
          apb_rst_n = 0;
          apb_fall_ps = time_ps();

          // Assert the core reset only after the clock switch. The change
          // waits for the core side's report of the stop, which a core reset
          // holds low, so an earlier one would hold the switch back.
          hold_until_ps = time_ps() + 64'd1000000;
          while ((apb_overlap_switch_ps < 0 || time_ps() - apb_fall_ps < 28000) && time_ps() < hold_until_ps) begin
            @(posedge core_clk);
          end
          if (apb_overlap_switch_ps < 0) begin
            report_error($sformatf("round %0d: no clock switch within 1 us of the APB reset", round));
            break;
          end
          overlap_aim(round, "core reset");
          core_rst_n = 0;
          stop_traffic(1);
          #($urandom_range(5000, 8000) * 1ps);
          apb_rst_n = 1;
          repeat (RESET_SYNC_MARGIN) @(posedge core_clk);

          // Hold the DFI reset past the PHY model's initialization at the
          // slow rate, as in the runs above, since it falls after the switch.
          #($urandom_range(3000, 7000) * 1ps);
          overlap_aim(round, "DFI reset");
          dfi_rst_n = 0;
          hold_until_ps = apb_overlap_switch_ps + MODEL_INIT_PS + longint'($urandom_range(2500, 15000));
          #((hold_until_ps - time_ps()) * 1ps);
          dfi_rst_n = 1;
          repeat (4 + $urandom_range(0, 3)) @(posedge core_clk);
          core_rst_n = 1;
        end
        2: begin
          order = "DFI reset, APB reset inside it";
          dfi_rst_n = 0;
          #($urandom_range(4000, 6000) * 1ps);
          apb_rst_n = 0;
          apb_fall_ps = time_ps();
          #($urandom_range(10000, 20000) * 1ps);
          dfi_rst_n = 1;
          #($urandom_range(22000, 30000) * 1ps);
          apb_rst_n = 1;
        end
        default: begin
          order = "core reset, DFI reset inside it, APB reset over the end of the core reset";
          core_rst_n = 0;
          stop_traffic(1);
          #($urandom_range(4000, 6000) * 1ps);
          overlap_aim(round, "DFI reset");
          dfi_rst_n = 0;
          #($urandom_range(10000, 20000) * 1ps);
          dfi_rst_n = 1;
          repeat (RESET_SYNC_MARGIN) @(posedge core_clk);
          apb_rst_n = 0;
          apb_fall_ps = time_ps();
          #($urandom_range(4000, 6000) * 1ps);
          core_rst_n = 1;
          #($urandom_range(28000, 36000) * 1ps);
          apb_rst_n = 1;
        end
      endcase
      $display("[%0.2f us] round %0d: %s, first reset %0d ps after both SREs, APB reset at %0d ps, last release by %0d ps, clock switch at %0d ps",
               now_us(), round, order, first_fall_ps - anchor_ps, apb_fall_ps, time_ps(), apb_overlap_switch_ps);

      // judge the first commands after the handshake
      dram_record_wait_first(first_before, $sformatf("round %0d", round));
      exit_wait_idle($sformatf("round %0d", round));
      if (exit_srx_count[0] == srx_before[0] || exit_srx_count[1] == srx_before[1]) begin
        report_error($sformatf("round %0d: SRX not taken first by both groups after the handshake (PC0 %0d, PC1 %0d)",
                               round, exit_srx_count[0] - srx_before[0], exit_srx_count[1] - srx_before[1]));
      end
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d: both groups sent SRX first, then PREA %0d ps and %0d ps after it", now_us(),
               round, exit_last_gap_ps[0], exit_last_gap_ps[1]);

      // CTRL reads fast after the APB reset, while the copies may still ask for slow
      #1us;
      apb_overlap_settle_any($sformatf("round %0d", round), slow);
      $display("[%0.2f us] round %0d: block settled at the %s rate after the resets", now_us(), round,
               slow ? "slow" : "fast");
      if (slow) begin
        u_apb.write(REG_CTRL, 32'h0);
      end
      dram_record_settle(0, $sformatf("round %0d back to fast", round));
      exercise_pool(pool);
      if (error_count != errors_before) begin
        dram_record_stop(round);
        break;
      end
      $display("[%0.2f us] round %0d passed, traffic answered at the fast rate", now_us(), round);
    end

    // power-up in mid-operation, out of self-refresh
    if (dram_record_on) begin
      errors_before = error_count;
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      #($urandom_range(300, 600) * 1ns);
      if (dram_record_self_refresh[0] || dram_record_self_refresh[1]) begin
        report_error($sformatf("power-up round: DRAM record in self-refresh before the power-up (PC0 %s, PC1 %s)",
                               dram_record_state(0), dram_record_state(1)));
      end
      // Let the traffic drain first. The DRAM model expects every RD that a
      // DFI reset drops to be sent again, which a core reset in the same
      // power-up rightly never does.
      stop_traffic(0);
      wait_drain();
      first_before = dram_record_first_count;
      direct_before = exit_direct_count;
      core_rst_n = 0;
      #($urandom_range(1000, 3000) * 1ps);
      dfi_rst_n = 0;
      #($urandom_range(1000, 3000) * 1ps);
      apb_rst_n = 0;
      #($urandom_range(40000, 60000) * 1ps);
      apb_rst_n = 1;
      #($urandom_range(100, 900) * 1ps);
      dfi_rst_n = 1;
      #($urandom_range(1000, 9000) * 1ps);
      core_rst_n = 1;
      $display("[%0.2f us] power-up round: all three resets asserted together after traffic at the fast rate",
               now_us());
      dram_record_wait_first(first_before, "power-up round");
      exit_wait_idle("power-up round");
      if (exit_direct_count[0] == direct_before[0] || exit_direct_count[1] == direct_before[1]) begin
        report_error($sformatf("power-up round: PREA not taken first by both groups after the handshake (PC0 %0d, PC1 %0d)",
                               exit_direct_count[0] - direct_before[0], exit_direct_count[1] - direct_before[1]));
      end
      if (error_count == errors_before) begin
        $display("[%0.2f us] power-up round: both groups sent PREA first, %0d ps and %0d ps after init_start fell",
                 now_us(), exit_last_wait_ps[0], exit_last_wait_ps[1]);
        dram_record_settle(0, "power-up round");
        exercise_pool(pool);
      end
      if (error_count != errors_before) begin
        dram_record_stop(APB_OVERLAP_ROUNDS);
      end else begin
        $display("[%0.2f us] power-up round passed, traffic answered at the fast rate", now_us());
      end
    end
    exit_summary();
    if (dram_record_on) begin
      dram_record_summary();
    end
  endtask

  task automatic run_repair_dfi(string name, output bit known);
    known = 1;
    case (name)
      "sr_record_srx_cut":              test_sr_record_cut(1);
      "sr_record_sre_cut":              test_sr_record_cut(0);
      "txs_core_reset_in_dfi_reset":    test_txs_core_reset_in_dfi_reset();
      "trfc_refab_core_then_dfi_reset": test_trfc_refab_core_then_dfi_reset();
      "sr_record_dfi_then_core_reset":  test_sr_record_overlap(1);
      "sr_record_core_then_dfi_reset":  test_sr_record_overlap(0);
      "srx_in_core_reset_then_dfi_reset": test_srx_in_core_reset_then_dfi_reset();
      "sr_record_apb_reset_overlap":    test_sr_record_apb_reset_overlap();
      default:                          known = 0;
    endcase
  endtask
