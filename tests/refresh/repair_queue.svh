// Repair runs: queue

  // ---------------------------------------------------------------
  // PC0 column commands in the order they take effect

  // A WR takes effect when its write data is sent, a RD when its data
  // returns. Commands still waiting for data at a DFI reset are dropped,
  // since the PHY drops them too and they must be sent again.
  typedef struct {
    longint       ps;
    bit           write;
    logic [23:0]  location;
    logic [255:0] data;
  } effect_t;

  effect_t     effects [$];
  logic [23:0] sent_reads [$];
  logic [23:0] sent_writes [$];
  logic [14:0] effect_row [16];
  logic        effect_clock;

  assign effect_clock = phy_rate[0] ? dfi_clk_slow : dfi_clk_fast;

  function automatic logic [23:0] location_of_sector(logic [42:0] sector);
    return sector[24:1];
  endfunction

  always @(negedge dfi_rst_n) begin
    sent_reads.delete();
    sent_writes.delete();
  end

  always @(posedge effect_clock) begin
    effect_t event_now;
    if (dfi_rst_n === 1'b1) begin
      if (dfi0_row_cmd == 3'd1) begin
        effect_row[dfi0_row_bank] = dfi0_row_addr;
      end
      if (dfi0_col_cmd == 2'd1) begin
        sent_reads.push_back({effect_row[dfi0_col_bank], dfi0_col_bank[1:0], dfi0_col_addr, dfi0_col_bank[3:2]});
      end else if (dfi0_col_cmd == 2'd2) begin
        sent_writes.push_back({effect_row[dfi0_col_bank], dfi0_col_bank[1:0], dfi0_col_addr, dfi0_col_bank[3:2]});
      end
      if (dfi0_wrdata_en == 8'hFF && sent_writes.size() != 0) begin
        event_now.ps = time_ps();
        event_now.write = 1;
        event_now.location = sent_writes.pop_front();
        event_now.data = dfi0_wrdata;
        effects.push_back(event_now);
      end
      if (dfi0_rddata_valid == 8'hFF && sent_reads.size() != 0) begin
        event_now.ps = time_ps();
        event_now.write = 0;
        event_now.location = sent_reads.pop_front();
        event_now.data = dfi0_rddata;
        effects.push_back(event_now);
      end
    end
  end

  // Compare the commands that took effect at one location since a time with
  // the expected kinds, for example "WR RD", and the data of each WR in turn.
  function automatic bit check_effects(string label, logic [42:0] sector, longint since_ps, string want,
                                       logic [255:0] write_data [$]);
    string       seen;
    int          writes;
    logic [23:0] location;
    bit          good;
    seen = "";
    writes = 0;
    good = 1;
    location = location_of_sector(sector);
    foreach (effects[i]) begin
      if (effects[i].ps < since_ps || effects[i].location != location) begin
        continue;
      end
      seen = {seen, seen == "" ? "" : " ", effects[i].write ? "WR" : "RD"};
      if (effects[i].write) begin
        if (writes < write_data.size() && effects[i].data !== write_data[writes]) begin
          report_error($sformatf("%s: WR %0d to PC0 location %h at %0d ps wrote %h, expected %h", label, writes,
                                 location, effects[i].ps, effects[i].data[63:0], write_data[writes][63:0]));
          good = 0;
        end
        writes++;
      end
    end
    if (seen != want) begin
      report_error($sformatf("%s: PC0 location %h (sector %h) took %s in this order, %s expected", label, location,
                             sector, seen == "" ? "nothing" : seen, want));
      good = 0;
    end
    return good;
  endfunction

  // ---------------------------------------------------------------
  // AXI4 transfers in the order of their handshakes

  typedef struct {
    longint      ps;
    byte         channel;
    logic [42:0] sector;
  } transfer_t;

  transfer_t   transfers [$];
  logic [42:0] write_addresses [$];

  always @(posedge core_clk) begin
    transfer_t transfer;
    if (core_rst_n === 1'b1) begin
      transfer.ps = time_ps();
      if (axi_awvalid && axi_awready) begin
        transfer.channel = "A";
        transfer.sector = axi_awaddr[47:5];
        write_addresses.push_back(transfer.sector);
        transfers.push_back(transfer);
      end
      if (axi_wvalid && axi_wready && write_addresses.size() != 0) begin
        transfer.channel = "W";
        transfer.sector = write_addresses.pop_front();
        transfers.push_back(transfer);
      end
      if (axi_arvalid && axi_arready) begin
        transfer.channel = "R";
        transfer.sector = axi_araddr[47:5];
        transfers.push_back(transfer);
      end
    end else begin
      write_addresses.delete();
    end
  end

  // The fill AR of a read miss must follow both the AW and the W of its dirty
  // victim, all since a given time.
  function automatic bit check_fill_order(string label, logic [42:0] victim, logic [42:0] fill, longint since_ps);
    longint aw_ps;
    longint w_ps;
    longint ar_ps;
    aw_ps = -1;
    w_ps = -1;
    ar_ps = -1;
    foreach (transfers[i]) begin
      if (transfers[i].ps < since_ps) begin
        continue;
      end
      if (transfers[i].sector == victim && transfers[i].channel == "A" && aw_ps < 0) begin
        aw_ps = transfers[i].ps;
      end
      if (transfers[i].sector == victim && transfers[i].channel == "W" && w_ps < 0) begin
        w_ps = transfers[i].ps;
      end
      if (transfers[i].sector == fill && transfers[i].channel == "R" && ar_ps < 0) begin
        ar_ps = transfers[i].ps;
      end
    end
    if (ar_ps < 0) begin
      report_error($sformatf("%s: no fill AR of sector %h", label, fill));
      return 0;
    end
    if (aw_ps < 0 || w_ps < 0 || aw_ps > ar_ps || w_ps > ar_ps) begin
      report_error($sformatf("%s: fill AR of sector %h at %0d ps, AW of its dirty victim %h at %0d ps and W at %0d ps (-1: none)",
                             label, fill, ar_ps, victim, aw_ps, w_ps));
      return 0;
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------
  // shared steps

  // Hold PC0's DFI side with a PHY update request, so that picked commands
  // wait in the command FIFO.
  task automatic hold_pc0();
    longint start;
    bench_phyupd_req[0] = 1;
    start = core_cycle;
    while (!dfi0_phyupd_ack && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    if (!dfi0_phyupd_ack) begin
      report_error("PC0 PHY update not granted in 4,000 core cycles");
    end
  endtask

  // wait until the port has taken every request handed to the driver
  task automatic wait_taken();
    longint start;
    start = core_cycle;
    while ((request_queue.size() != 0 || presenting) && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    if (request_queue.size() != 0 || presenting) begin
      report_error("requests not taken by the port in 4,000 core cycles");
    end
  endtask

  // Assert dfi_rst_n for 20 to 40 ns, release it on a falling core edge. A
  // PHY update held by the run is dropped with the reset.
  task automatic pulse_dfi_reset();
    dfi_rst_n = 0;
    bench_phyupd_req = '0;
    #($urandom_range(20000, 40000) * 1ps);
    @(negedge core_clk);
    dfi_rst_n = 1;
  endtask

  // wait until a time given in picoseconds
  task automatic wait_until_ps(longint until_ps);
    while (time_ps() < until_ps) begin
      #100ps;
    end
  endtask

  // PC0 RD and WR sent since a time
  function automatic int columns_since(longint since_ps);
    int count;
    count = 0;
    foreach (col_ps[0][i]) begin
      if (col_ps[0][i] > since_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  // the same set with another tag
  function automatic logic [42:0] other_tag(logic [42:0] sector, int tag);
    logic [42:0] moved;
    moved = sector;
    moved[38:25] = tag[13:0];
    return moved;
  endfunction

  // ---------------------------------------------------------------
  // replay_order_second_reset: four write-then-read pairs held in the
  // command FIFO, a DFI reset, and a second one after the recovery's REFab
  // while the commands issued again wait for tRFC

  task automatic test_replay_order_second_reset();
    localparam int ROUNDS = 6;
    int          offsets_ns [ROUNDS] = '{15, 50, 90, 130, 180, 240};
    logic [42:0] sectors [4];
    logic [42:0] warm_list [$];
    request_t    write_request;
    logic [255:0] data [$];
    logic [255:0] written [4];
    longint      since_ps;
    longint      release_ps;
    longint      reset_ps;
    int          index;
    int          offset_ns;
    int          failed;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();

    // one sector in each of four banks, in four bank groups
    for (int k = 0; k < 4; k++) begin
      sectors[k] = sector_at(0, k, k, 3, 4 * k + 1);
      warm_list.push_back(sectors[k]);
    end
    warm(warm_list);
    wait_dram_idle();
    $display("[%0.2f us] warm-up done", now_us());

    failed = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      offset_ns = offsets_ns[round] + $urandom_range(0, 9);
      since_ps = time_ps();

      // hold PC0, then four full-mask write hits, each with a read behind it
      hold_pc0();
      for (int k = 0; k < 4; k++) begin
        write_request = make_request(1, sectors[k], 32'hFFFF_FFFF);
        written[k] = write_request.wdata;
        send(write_request);
        send_read(sectors[k]);
      end
      wait_taken();
      repeat (40) @(posedge core_clk);

      // first reset with all eight commands waiting in the command FIFO
      $display("[%0.2f us] round %0d: first DFI reset, %0d PC0 RD and WR sent since the pairs", now_us(), round,
               columns_since(since_ps));
      pulse_dfi_reset();
      release_ps = time_ps();

      // second reset inside tRFC of the recovery's REFab
      next_refab(0, 64'd4000000, index);
      if (index < 0) begin
        report_error($sformatf("round %0d: no PC0 REFab after the first DFI reset", round));
        break;
      end
      wait_until_ps(refab_ps[0][index] + longint'(offset_ns) * 1000);
      reset_ps = time_ps();
      $display("[%0.2f us] round %0d: second DFI reset %0d ns after the recovery REFab, %0d PC0 RD and WR sent after it",
               now_us(), round, offset_ns, columns_since(refab_ps[0][index]));
      pulse_dfi_reset();
      wait_drain();

      // each WR must take effect before the RD of its read
      for (int k = 0; k < 4; k++) begin
        data.delete();
        data.push_back(written[k]);
        if (!check_effects($sformatf("round %0d pair %0d", round, k), sectors[k], since_ps, "WR RD", data)) begin
          failed++;
        end
      end
      $display("[%0.2f us] round %0d done, %0d pairs out of order so far", now_us(), round, failed);
    end
    $display("replay order after a second reset: %0d of %0d pairs out of order", failed, 4 * ROUNDS);
  endtask

  // ---------------------------------------------------------------
  // replay_fill_after_victim: in each of four sets a full-mask write that
  // leaves the set dirty and a read miss of another sector behind it, held
  // in the command FIFO and hit by two or three DFI resets close together

  task automatic test_replay_fill_after_victim();
    localparam int ROUNDS = 6;
    int           offsets_ns [ROUNDS] = '{20, 70, 120, 170, 220, 250};
    logic [42:0]  victims [4];
    logic [42:0]  fills [4];
    request_t     write_request;
    logic [255:0] data [$];
    logic [255:0] written [4];
    longint       since_ps;
    int           index;
    int           offset_ns;
    int           resets;
    int           failed;

    axi_latency_min = 8;
    axi_latency_max = 40;
    axi_ready_percent = 90;
    bring_up();

    failed = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      resets = 2 + round % 2;
      since_ps = time_ps();

      // hold PC0, then in each set the write of the victim and the read miss
      hold_pc0();
      for (int k = 0; k < 4; k++) begin
        victims[k] = other_tag(sector_at(0, k, 2, 6, 4 * k + 2), 2 * round + 1);
        fills[k] = other_tag(victims[k], 2 * round + 2);
        write_request = make_request(1, victims[k], 32'hFFFF_FFFF);
        written[k] = write_request.wdata;
        send(write_request);
        send_read(fills[k]);
      end
      wait_taken();
      repeat (40) @(posedge core_clk);
      $display("[%0.2f us] round %0d: DFI reset 1 of %0d with the writes and misses held", now_us(), round, resets);
      pulse_dfi_reset();

      // each further reset inside tRFC of the recovery's REFab
      for (int n = 1; n < resets; n++) begin
        next_refab(0, 64'd4000000, index);
        if (index < 0) begin
          report_error($sformatf("round %0d: no PC0 REFab after DFI reset %0d", round, n));
          break;
        end
        offset_ns = offsets_ns[(round + n - 1) % ROUNDS] + $urandom_range(0, 9);
        wait_until_ps(refab_ps[0][index] + longint'(offset_ns) * 1000);
        $display("[%0.2f us] round %0d: DFI reset %0d of %0d, %0d ns after the recovery REFab, %0d PC0 RD and WR sent after it",
                 now_us(), round, n + 1, resets, offset_ns, columns_since(refab_ps[0][index]));
        pulse_dfi_reset();
      end
      wait_drain();
      wait_dram_idle();

      // per set: the victim's WR, the miss's RD, the fill; eviction before the fill AR
      for (int k = 0; k < 4; k++) begin
        data.delete();
        data.push_back(written[k]);
        data.push_back(pool_value(fills[k]));
        if (!check_effects($sformatf("round %0d set %0d", round, k), victims[k], since_ps, "WR RD WR", data)
            | !check_fill_order($sformatf("round %0d set %0d", round, k), victims[k], fills[k], since_ps)) begin
          failed++;
        end
      end

      // read the victims back from the pool
      for (int k = 0; k < 4; k++) begin
        send_read(victims[k]);
      end
      wait_drain();
      wait_dram_idle();
      $display("[%0.2f us] round %0d done, %0d sets out of order so far", now_us(), round, failed);
    end
    $display("fill after victim: %0d of %0d sets out of order", failed, 4 * ROUNDS);
  endtask

  // ---------------------------------------------------------------
  // replay_same_set_srx: a read miss that allocates sector A and a younger
  // full-mask write of sector B to the same set, both picked after the SRX of
  // a rate change to slow and lost in the DFI resets that follow that SRX
  // and the SRX of the rate change after it

  // poll STATUS until the rate is the target and no change is pending
  task automatic settle_rate(bit target, string label);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    do begin
      #200;
      status_read(status);
    end while ((status[0] != target || status[1] || status[6:3] != 4'b0011) && core_cycle - start < 40000);
    if (status[0] != target || status[1] || status[6:3] != 4'b0011 || phy_rate != {2{target}}) begin
      report_error($sformatf("%s: rate %0d not settled, STATUS %h, PHY rate %b", label, target, status, phy_rate));
    end
  endtask

  // wait for PC0's next SRX, return its index or -1
  task automatic next_srx(longint limit_ps, output int index);
    int     count;
    longint start;
    count = srx_ps[0].size();
    start = time_ps();
    while (srx_ps[0].size() == count && time_ps() - start < limit_ps) begin
      @(posedge core_clk);
    end
    index = srx_ps[0].size() != count ? count : -1;
  endtask

  // wait for the AR of one sector since a time
  task automatic wait_read_address(logic [42:0] sector, longint since_ps, int limit_cycles, output bit seen);
    longint start;
    start = core_cycle;
    seen = 0;
    while (!seen && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
      foreach (transfers[i]) begin
        if (transfers[i].ps >= since_ps && transfers[i].channel == "R" && transfers[i].sector == sector) begin
          seen = 1;
        end
      end
    end
  endtask

  task automatic test_replay_same_set_srx();
    localparam int ROUNDS = 7;
    int           fillers [ROUNDS] = '{3, 4, 5, 6, 7, 8, 9};
    logic [42:0]  set_sector;
    logic [42:0]  sector_a;
    logic [42:0]  sector_b;
    logic [42:0]  filler_list [$];
    logic [42:0]  written_b [$];
    logic [42:0]  warm_list [$];
    request_t     write_request;
    logic [255:0] data [$];
    logic [255:0] data_b;
    longint       since_ps;
    int           index;
    int           delay_cycles;
    bit           seen;
    int           failed;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();

    // the set, and fillers on its row of the same bank
    set_sector = sector_at(0, 1, 1, 7, 9);
    warm_list.push_back(set_sector);
    for (int j = 0; j < 12; j++) begin
      filler_list.push_back(sector_at(0, 1, 1, 7, j < 9 ? j : j + 1));
      warm_list.push_back(filler_list[j]);
    end
    warm(warm_list);
    wait_dram_idle();
    $display("[%0.2f us] warm-up done", now_us());

    failed = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      sector_a = other_tag(set_sector, 2 * round + 1);
      sector_b = other_tag(set_sector, 2 * round + 2);
      since_ps = time_ps();

      // The fill lands while the rate change holds the schedulers, so its
      // WR is picked after the SRX.
      axi_latency_min = 120;
      axi_latency_max = 140;
      send_read(sector_a);
      wait_read_address(sector_a, since_ps, 4000, seen);
      if (!seen) begin
        report_error($sformatf("round %0d: no fill AR of sector %h", round, sector_a));
        break;
      end
      u_apb.write(REG_CTRL, 32'h1);
      while (!phy_self_refresh[0]) begin
        @(posedge core_clk);
      end

      // fillers, then B, while the schedulers are held
      for (int j = 0; j < fillers[round]; j++) begin
        send_read(filler_list[j]);
      end
      write_request = make_request(1, sector_b, 32'hFFFF_FFFF);
      data_b = write_request.wdata;
      send(write_request);
      written_b.push_back(sector_b);

      // a DFI reset 50 to 80 DFI cycles after each of two SRX
      for (int n = 0; n < 2; n++) begin
        next_srx(64'd6000000, index);
        if (index < 0) begin
          report_error($sformatf("round %0d: no PC0 SRX before DFI reset %0d", round, n + 1));
          break;
        end
        delay_cycles = $urandom_range(50, 80);
        wait_until_ps(srx_ps[0][index] + longint'(delay_cycles) * dfi_period_ps(0));
        $display("[%0.2f us] round %0d: DFI reset %0d, %0d DFI cycles after the SRX, %0d fillers, %0d PC0 RD and WR sent after the SRX",
                 now_us(), round, n + 1, delay_cycles, fillers[round], columns_since(srx_ps[0][index]));
        pulse_dfi_reset();
      end
      axi_latency_min = 8;
      axi_latency_max = 24;
      settle_rate(1, $sformatf("round %0d", round));
      wait_drain();

      // A's fill and then B's WR at the set's location, and B reads back
      data.delete();
      data.push_back(pool_value(sector_a));
      data.push_back(data_b);
      if (!check_effects($sformatf("round %0d set", round), set_sector, since_ps, "RD WR WR", data)
          | (round != 0 && !check_fill_order($sformatf("round %0d set", round), written_b[round - 1], sector_a,
                                             since_ps))) begin
        failed++;
      end
      send_read(sector_b);
      wait_drain();
      u_apb.write(REG_CTRL, 32'h0);
      settle_rate(0, $sformatf("round %0d", round));
      wait_dram_idle();
      $display("[%0.2f us] round %0d done, %0d rounds out of order so far", now_us(), round, failed);
    end

    // every B, evicted by the next round, reads back from the pool
    foreach (written_b[i]) begin
      send_read(written_b[i]);
    end
    wait_drain();
    $display("same set after SRX: %0d of %0d rounds out of order", failed, ROUNDS);
  endtask

  // ---------------------------------------------------------------
  // partial_write_reopen: a partial-mask write hit behind a stream of row
  // hits to another row of its bank, in fast mode

  // The bound is one tREFI plus the write's round trip. The merge RD comes
  // back like a read (wait_bound_ps), and the merge, the WR with its data and
  // the answer add WRITE_PATH core cycles, which gives 4,930 core cycles at
  // the fast reset values.
  localparam int WRITE_PATH = 145;

  // Three writes behind the stream: the first at a random point of the
  // refresh interval, the others 100 and 125 ns before the next PC0 REFab
  // is due, so that they wait for the REFab after it.
  task automatic partial_writes_behind(logic [42:0] stream [$], timing_t timing, string label, inout int late);
    localparam int TARGETS = 3;
    logic [19:0] id;
    longint      bound_ps;
    longint      waited_ps;
    longint      refresh_ps;
    longint      delay_ps;
    int          refabs;
    bit          stream_on;

    bound_ps = wait_bound_ps(timing) + longint'(WRITE_PATH) * core_period_ps();
    refresh_ps = longint'(timing.refi) * dfi_period_ps(0);
    $display("[%0.2f us] %s: tCCDL %0d, bound %0d core cycles", now_us(), label, timing.ccdl,
             bound_ps / core_period_ps());
    stream_on = 1;
    fork
      for (int i = 0; stream_on; i++) begin
        send_read(stream[i % 32]);
      end
      begin
        while (!(l2_req_valid && !l2_req_ready)) begin
          @(posedge core_clk);
        end
        for (int k = 0; k < TARGETS; k++) begin
          if (k == 0) begin
            delay_ps = longint'($urandom_range(0, 1000)) * refresh_ps / 1000;
          end else begin
            delay_ps = refab_ps[0][$] + refresh_ps - 100000 - 25000 * (k - 1) - time_ps();
            while (delay_ps < 0) begin
              delay_ps += refresh_ps;
            end
          end
          #(delay_ps * 1ps);
          send_timed(1, sector_at(0, 0, 0, 5, 7 * k + 4), 32'h0FF0_F00F, id);
          wait_answer(id, 3 * refresh_ps, waited_ps);
          if (waited_ps < 0) begin
            report_error($sformatf("%s: partial write %0d to row 5 not answered in %0d ns", label, k,
                                   3 * refresh_ps / 1000));
            late++;
            break;
          end
          refabs = refabs_between(0, accept_ps_of[id], answer_ps_of[id]);
          $display("[%0.2f us] %s: partial write %0d to row 5 answered after %0d core cycles across %0d PC0 REFabs",
                   now_us(), label, k, waited_ps / core_period_ps(), refabs);
          if (waited_ps > bound_ps) begin
            late++;
            report_error($sformatf("%s: partial write %0d to row 5 waited %0d core cycles behind the stream, bound %0d",
                                   label, k, waited_ps / core_period_ps(), bound_ps / core_period_ps()));
          end
        end
        stream_on = 0;
      end
    join
    wait_drain();
  endtask

  // At the reset values the stream leaves cycles with no row hit to pick,
  // and the PRE that the write needs is often sent in one of them. The
  // second half raises tCCDL to 4 DFI cycles, as the run
  // oldest_row_bound_fast does, so that the write waits for a REFab.
  task automatic test_partial_write_reopen();
    logic [42:0] stream [$];
    logic [42:0] warm_list [$];
    timing_t     timing;
    int          late;

    axi_latency_min = 8;
    axi_latency_max = 24;
    axi_ready_percent = 100;
    bring_up();

    // row 2 of one PC0 bank for the stream, row 5 for the writes
    for (int column = 0; column < 32; column++) begin
      stream.push_back(sector_at(0, 0, 0, 2, column));
      warm_list.push_back(sector_at(0, 0, 0, 2, column));
      warm_list.push_back(sector_at(0, 0, 0, 5, column));
    end
    warm(warm_list);
    $display("[%0.2f us] warm-up done", now_us());

    late = 0;
    partial_writes_behind(stream, timing_fast, "reset values", late);
    u_apb.write(REG_FAST_T1, {RESET_VALUE[5][31:16], 8'd4, RESET_VALUE[5][7:0]});
    #2us;
    timing = timing_fast;
    timing.ccdl = 4;
    partial_writes_behind(stream, timing, "tCCDL 4", late);
    $display("partial write reopen: %0d of 6 writes over the bound", late);
  endtask

  // ---------------------------------------------------------------
  // dispatch

  task automatic run_repair_queue(string name, output bit known);
    known = 1;
    case (name)
      "replay_order_second_reset": test_replay_order_second_reset();
      "replay_fill_after_victim":  test_replay_fill_after_victim();
      "replay_same_set_srx":       test_replay_same_set_srx();
      "partial_write_reopen":      test_partial_write_reopen();
      default: known = 0;
    endcase
  endtask
