// HBM3 PHY and DRAM model of one pseudo-channel
`timescale 1ns/1ps
module nk_tb_hbm
  import nk_tb_pkg::*;
#(
  parameter int PC = 0
) (
  input  logic         dfi_clk_fast,
  input  logic         dfi_clk_slow,
  input  logic         dfi_rst_n,

  input  logic [2:0]   row_cmd,
  input  logic [3:0]   row_bank,
  input  logic [14:0]  row_addr,
  input  logic [1:0]   col_cmd,
  input  logic [3:0]   col_bank,
  input  logic [4:0]   col_addr,
  input  logic [7:0]   wrdata_en,
  input  logic [255:0] wrdata,
  input  logic [7:0]   rddata_en,
  output logic [7:0]   rddata_valid,
  output logic [255:0] rddata,
  input  logic         init_start,
  input  logic [4:0]   frequency,
  output logic         init_complete,
  input  logic         ctrlupd_req,
  output logic         ctrlupd_ack,
  output logic         phyupd_req,
  output logic [1:0]   phyupd_type,
  input  logic         phyupd_ack,
  input  logic         lp_ctrl_req,
  input  logic [3:0]   lp_ctrl_wakeup,
  output logic         lp_ctrl_ack,
  input  logic         dram_clk_disable,

  // bench controls
  input  timing_t      timing_fast,
  input  timing_t      timing_slow,
  input  logic         phyupd_enable,
  input  logic         ctrlupd_ack_enable,
  input  logic         partial_valid_request,

  // bench observations
  output logic         rate,
  output logic         self_refresh,
  output logic         running,
  output int unsigned  refresh_count,
  output int unsigned  activate_count,
  output int unsigned  read_count,
  output int unsigned  write_count,
  output int unsigned  rate_change_count,
  output int unsigned  init_count,
  output int unsigned  phyupd_count,
  output int unsigned  ctrlupd_count,
  output int unsigned  partial_valid_count,
  output logic [1:0]   last_phyupd_type,
  output longint       last_activate_ps
);

  localparam int  PHY_READ_LATENCY = 8;
  localparam int  INIT_CYCLES      = 24;
  localparam longint NEVER         = -64'sd1000000;
  localparam longint FAST_PS       = 1250;
  localparam longint SLOW_PS       = 2500;
  localparam longint FAST_OFFSET   = 300;
  localparam longint SLOW_OFFSET   = 700;

  string name;

  // clock that the PHY follows
  logic phy_clk;
  assign phy_clk = rate ? dfi_clk_slow : dfi_clk_fast;

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit on_edge(logic clock_rate, longint t);
    longint period;
    longint offset;
    period = clock_rate ? SLOW_PS : FAST_PS;
    offset = clock_rate ? SLOW_OFFSET : FAST_OFFSET;
    return ((t - offset) % period) <= output_delay_ps;
  endfunction

  // DRAM state
  typedef struct {
    bit          open;
    logic [14:0] row;
    longint      activate;
    longint      precharge;
    longint      read;
    longint      write_end;
  } bank_t;

  typedef struct {
    logic [23:0]  location;
    longint       due;
    logic [3:0]   bank;
  } write_t;

  typedef struct {
    logic [255:0] data;
    longint       due;
    logic [23:0]  location;
  } read_t;

  bank_t        banks [16];
  logic [255:0] memory [logic [23:0]];
  write_t       write_queue [$];
  read_t        read_queue [$];
  read_t        return_queue [$];

  // RDs whose data a DFI reset dropped, by location, until they are sent again
  int unsigned  dropped_reads [logic [23:0]];

  longint cycle;
  // how long after its clock edge a DFI output may move: 0 for the RTL; a
  // netlist run gives its flops' output delay (+dfi_output_delay_ps)
  longint output_delay_ps;
  longint last_activate;
  longint last_refresh;
  string  refresh_source;
  longint last_read;
  logic [1:0] last_read_group;
  longint last_write;
  logic [1:0] last_write_group;
  longint last_write_end;
  longint refresh_debt_ps;
  bit     need_precharge_all;
  bit     in_update;
  bit     switching;
  bit     ctrlupd_expected;
  int     ctrlupd_high_cycles;
  int     ctrlupd_ack_delay;
  int     lp_delay;
  bit     partial_pending;
  logic   partial_request_seen;
  longint reset_assert_ps;
  bit     trace;
  logic   init_done;
  logic [7:0] valid_phases;

  timing_t t;
  assign t = rate ? timing_slow : timing_fast;

  function automatic logic [23:0] location_of(logic [3:0] bank, logic [14:0] row, logic [4:0] column);
    return {row, bank[1:0], column, bank[3:2]};
  endfunction

  function automatic void forget_history();
    for (int b = 0; b < 16; b++) begin
      banks[b].activate  = NEVER;
      banks[b].precharge = NEVER;
      banks[b].read      = NEVER;
      banks[b].write_end = NEVER;
    end
    last_activate  = NEVER;
    last_refresh   = NEVER;
    last_read      = NEVER;
    last_write     = NEVER;
    last_write_end = NEVER;
  endfunction

  // Restate every history stamp in cycles of the new rate, as if the new
  // clock had always run. A DFI reset returns the PHY to the fast rate with
  // the DRAM timings still running, so stamps in slow cycles would otherwise
  // be compared with fast limits. Partial cycles are dropped, which keeps
  // every gap on the short side.
  function automatic longint restate(longint stamp, logic old_rate, logic new_rate);
    longint elapsed_ps;
    if (stamp == NEVER) begin
      return NEVER;
    end
    elapsed_ps = (cycle - stamp) * (old_rate ? SLOW_PS : FAST_PS);
    return cycle - elapsed_ps / (new_rate ? SLOW_PS : FAST_PS);
  endfunction

  function automatic void restate_history(logic old_rate, logic new_rate);
    for (int b = 0; b < 16; b++) begin
      banks[b].activate  = restate(banks[b].activate, old_rate, new_rate);
      banks[b].precharge = restate(banks[b].precharge, old_rate, new_rate);
      banks[b].read      = restate(banks[b].read, old_rate, new_rate);
      banks[b].write_end = restate(banks[b].write_end, old_rate, new_rate);
    end
    last_activate  = restate(last_activate, old_rate, new_rate);
    last_refresh   = restate(last_refresh, old_rate, new_rate);
    last_read      = restate(last_read, old_rate, new_rate);
    last_write     = restate(last_write, old_rate, new_rate);
    last_write_end = restate(last_write_end, old_rate, new_rate);
  endfunction

  function automatic void check_gap(longint since, int unsigned limit, string rule);
    if (cycle - since < longint'(limit)) begin
      report_error($sformatf("%s: %s violated, %0d cycles, needs %0d", name, rule, cycle - since, limit));
    end
  endfunction

  function automatic void close_bank(int b);
    if (banks[b].open) begin
      check_gap(banks[b].activate, t.ras, $sformatf("tRAS bank %0d", b));
      check_gap(banks[b].read, t.rtp, $sformatf("tRTP bank %0d", b));
      check_gap(banks[b].write_end, t.wr, $sformatf("tWR bank %0d", b));
      foreach (write_queue[i]) begin
        if (write_queue[i].bank == b[3:0]) begin
          report_error($sformatf("%s: precharge of bank %0d before its write data", name, b));
        end
      end
    end
    banks[b].open = 0;
    banks[b].precharge = cycle;
  endfunction

  function automatic bit all_closed();
    for (int b = 0; b < 16; b++) begin
      if (banks[b].open) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // row command decode
  function automatic void row_command();
    int b;
    b = row_bank;
    if (row_cmd == 3'd0) begin
      return;
    end
    if (!init_complete || switching) begin
      report_error($sformatf("%s: row command %0d while the PHY is not initialized", name, row_cmd));
      return;
    end
    if (in_update) begin
      report_error($sformatf("%s: row command %0d during a PHY update", name, row_cmd));
    end
    if (self_refresh && row_cmd != 3'd6) begin
      report_error($sformatf("%s: row command %0d in self-refresh", name, row_cmd));
      return;
    end
    check_gap(last_refresh, t.rfc, {"tRFC after ", refresh_source});
    if (need_precharge_all && row_cmd != 3'd3 && row_cmd != 3'd6) begin
      report_error($sformatf("%s: row command %0d before the PREA of initialization", name, row_cmd));
    end
    case (row_cmd)
      3'd1: begin
        if (banks[b].open) begin
          report_error($sformatf("%s: ACT to open bank %0d", name, b));
        end
        check_gap(banks[b].precharge, t.rp, $sformatf("tRP bank %0d", b));
        check_gap(last_activate, t.rrd, "tRRD");
        banks[b].open = 1;
        banks[b].row = row_addr;
        banks[b].activate = cycle;
        last_activate = cycle;
        last_activate_ps = now_ps();
        activate_count++;
      end
      3'd2: begin
        close_bank(b);
      end
      3'd3: begin
        for (int k = 0; k < 16; k++) begin
          close_bank(k);
        end
        need_precharge_all = 0;
      end
      3'd4: begin
        if (!all_closed()) begin
          report_error($sformatf("%s: REFab with a bank open", name));
        end
        for (int k = 0; k < 16; k++) begin
          check_gap(banks[k].precharge, t.rp, $sformatf("tRP to REFab bank %0d", k));
        end
        last_refresh = cycle;
        refresh_source = "REFab";
        refresh_debt_ps -= longint'(t.refi) * (rate ? SLOW_PS : FAST_PS);
        if (refresh_debt_ps < -longint'(t.refi) * (rate ? SLOW_PS : FAST_PS)) begin
          refresh_debt_ps = -longint'(t.refi) * (rate ? SLOW_PS : FAST_PS);
        end
        refresh_count++;
      end
      3'd5: begin
        if (!all_closed()) begin
          report_error($sformatf("%s: SRE with a bank open", name));
        end
        if (write_queue.size() != 0 || read_queue.size() != 0) begin
          report_error($sformatf("%s: SRE with column data outstanding", name));
        end
        self_refresh = 1;
      end
      3'd6: begin
        if (!self_refresh) begin
          report_error($sformatf("%s: SRX outside self-refresh", name));
        end
        self_refresh = 0;
        refresh_debt_ps = 0;
        last_refresh = cycle;
        refresh_source = "SRX";
      end
      default: begin
        report_error($sformatf("%s: unexpected row command %0d", name, row_cmd));
      end
    endcase
  endfunction

  // column command decode
  function automatic void column_command();
    int b;
    write_t w;
    read_t r;
    logic [23:0] location;
    b = col_bank;
    if (col_cmd == 2'd0) begin
      return;
    end
    if (!init_complete || switching || self_refresh || need_precharge_all) begin
      report_error($sformatf("%s: column command %0d while the DRAM cannot take it", name, col_cmd));
      return;
    end
    if (in_update) begin
      report_error($sformatf("%s: column command %0d during a PHY update", name, col_cmd));
    end
    check_gap(last_refresh, t.rfc, {"tRFC after ", refresh_source});
    if (!banks[b].open) begin
      report_error($sformatf("%s: column command %0d to closed bank %0d", name, col_cmd, b));
      return;
    end
    check_gap(banks[b].activate, t.rcd, $sformatf("tRCD bank %0d", b));
    location = location_of(col_bank, banks[b].row, col_addr);
    case (col_cmd)
      2'd1: begin
        check_gap(last_read, last_read_group == col_bank[3:2] ? t.ccdl : t.ccds,
                  last_read_group == col_bank[3:2] ? "tCCDL" : "tCCDS");
        check_gap(last_write_end, t.wtr, "tWTR");
        if (write_queue.size() != 0) begin
          report_error($sformatf("%s: RD before the write data of an earlier WR", name));
        end
        r.data = memory.exists(location) ? memory[location] : '0;
        r.due = cycle + t.rden;
        r.location = location;
        if (dropped_reads.exists(location)) begin
          dropped_reads[location]--;
          if (dropped_reads[location] == 0) begin
            dropped_reads.delete(location);
          end
        end
        read_queue.push_back(r);
        banks[b].read = cycle;
        last_read = cycle;
        last_read_group = col_bank[3:2];
        read_count++;
      end
      2'd2: begin
        check_gap(last_write, last_write_group == col_bank[3:2] ? t.ccdl : t.ccds,
                  last_write_group == col_bank[3:2] ? "tCCDL" : "tCCDS");
        check_gap(last_read, t.rtw, "tRTW");
        check_write_after_read(location);
        w.location = location;
        w.due = cycle + t.wl;
        w.bank = col_bank;
        write_queue.push_back(w);
        last_write = cycle;
        last_write_group = col_bank[3:2];
        write_count++;
      end
      default: begin
        report_error($sformatf("%s: unexpected column command %0d", name, col_cmd));
      end
    endcase
  endfunction

  // A WR must not overtake the data of an older RD of its location, or a
  // replay of that RD after a DFI reset would return the younger data.
  function automatic void check_write_after_read(logic [23:0] location);
    foreach (read_queue[i]) begin
      if (read_queue[i].location == location) begin
        report_error($sformatf("%s: WR to location %h before the data of an older RD there", name, location));
        return;
      end
    end
    foreach (return_queue[i]) begin
      if (return_queue[i].location == location) begin
        report_error($sformatf("%s: WR to location %h before the data of an older RD there", name, location));
        return;
      end
    end
    if (dropped_reads.exists(location)) begin
      report_error($sformatf("%s: WR to location %h before the RD that the DFI reset dropped there was sent again",
                             name, location));
    end
  endfunction

  // write and read data enables
  function automatic void data_enables();
    read_t r;
    if (wrdata_en != 8'h00) begin
      if (wrdata_en != 8'hFF) begin
        report_error($sformatf("%s: wrdata_en %b not all set", name, wrdata_en));
      end
      if (write_queue.size() == 0 || write_queue[0].due != cycle) begin
        report_error($sformatf("%s: wrdata_en not tWL after a WR", name));
        if (write_queue.size() != 0) begin
          void'(write_queue.pop_front());
        end
      end else begin
        memory[write_queue[0].location] = wrdata;
        banks[write_queue[0].bank].write_end = cycle;
        last_write_end = cycle;
        void'(write_queue.pop_front());
      end
    end else if (write_queue.size() != 0 && write_queue[0].due <= cycle) begin
      report_error($sformatf("%s: no wrdata_en tWL after a WR", name));
      void'(write_queue.pop_front());
    end

    if (rddata_en != 8'h00) begin
      if (rddata_en != 8'hFF) begin
        report_error($sformatf("%s: rddata_en %b not all set", name, rddata_en));
      end
      if (read_queue.size() == 0 || read_queue[0].due != cycle) begin
        report_error($sformatf("%s: rddata_en not tRDEN after a RD", name));
        if (read_queue.size() != 0) begin
          void'(read_queue.pop_front());
        end
      end else begin
        r = read_queue.pop_front();
        r.due = cycle + PHY_READ_LATENCY;
        return_queue.push_back(r);
      end
    end else if (read_queue.size() != 0 && read_queue[0].due <= cycle) begin
      report_error($sformatf("%s: no rddata_en tRDEN after a RD", name));
      void'(read_queue.pop_front());
    end
  endfunction

  // command stream, sampled on the selected clock
  always @(posedge phy_clk) begin
    cycle <= cycle + 1;
    if (trace && (row_cmd != 0 || col_cmd != 0 || wrdata_en != 0 || rddata_en != 0)) begin
      $display("TRACE %0d ps %s cycle %0d reset_n %0d row %0d bank %0d row %0d col %0d bank %0d column %0d wrdata_en %h rddata_en %h",
               now_ps(), name, cycle, dfi_rst_n, row_cmd, row_bank, row_addr, col_cmd, col_bank, col_addr,
               wrdata_en, rddata_en);
    end
    if (dfi_rst_n) begin
      row_command();
      column_command();
      data_enables();

      // return read data in order
      if (return_queue.size() != 0 && return_queue[0].due <= cycle) begin
        valid_phases <= 8'hFF;
        rddata <= return_queue[0].data;
        void'(return_queue.pop_front());
      end else if (partial_pending && return_queue.size() == 0 && read_queue.size() == 0) begin
        valid_phases <= 8'h0F;
        rddata <= {8{32'hDEAD_BEEF}};
        partial_pending = 0;
        partial_valid_count++;
      end else begin
        valid_phases <= 8'h00;
        rddata <= {4{cycle[31:0], ~cycle[31:0]}};
      end

      // refresh interval on average, one interval of slack
      if (init_complete && !switching && !self_refresh) begin
        refresh_debt_ps += rate ? SLOW_PS : FAST_PS;
        if (refresh_debt_ps > 2 * longint'(t.refi) * (rate ? SLOW_PS : FAST_PS)) begin
          report_error($sformatf("%s: REFab missing for more than two tREFI", name));
          refresh_debt_ps = 0;
        end
      end
    end
  end

  // Check that the command fields hold their value between the commands that
  // use them, so the DRAM command and address pins do not toggle while idle.
  logic          held_valid;
  logic [3:0]    held_row_bank;
  logic [14:0]   held_row_addr;
  logic [3:0]    held_col_bank;
  logic [4:0]    held_col_addr;
  logic [255:0]  held_wrdata;

  always @(posedge phy_clk) begin
    if (dfi_rst_n && held_valid) begin
      if (row_bank != held_row_bank && row_cmd != 3'd1 && row_cmd != 3'd2) begin
        report_error($sformatf("%s: row_bank moved from %h to %h without an ACT or PRE", name, held_row_bank,
                               row_bank));
      end
      if (row_addr != held_row_addr && row_cmd != 3'd1) begin
        report_error($sformatf("%s: row_addr moved without an ACT", name));
      end
      if ((col_bank != held_col_bank || col_addr != held_col_addr) && col_cmd == 2'd0) begin
        report_error($sformatf("%s: col_bank or col_addr moved without a RD or WR", name));
      end
      if (wrdata != held_wrdata && wrdata_en == 8'h00) begin
        report_error($sformatf("%s: wrdata moved without wrdata_en", name));
      end
    end
    held_valid    <= dfi_rst_n;
    held_row_bank <= row_bank;
    held_row_addr <= row_addr;
    held_col_bank <= col_bank;
    held_col_addr <= col_addr;
    held_wrdata   <= wrdata;
  end

  // partial rddata_valid request from the bench
  always @(posedge phy_clk) begin
    partial_request_seen <= partial_valid_request;
    if (partial_valid_request && !partial_request_seen) begin
      partial_pending = 1;
    end
  end

  // DFI outputs move only on edges of the selected clock
  always @(row_cmd or col_cmd or wrdata_en or rddata_en or init_start or lp_ctrl_req or
           dram_clk_disable or ctrlupd_req or phyupd_ack) begin
    longint now;
    now = now_ps();
    if (dfi_rst_n && now != reset_assert_ps && init_complete && !switching && !on_edge(rate, now)) begin
      report_error($sformatf("%s: DFI output moved off the edges of the %s clock", name,
                             rate ? "slow" : "fast"));
    end
  end

  // the PHY resets with the controller and drops data in flight
  always @(negedge dfi_rst_n) begin
    reset_assert_ps = now_ps();
    foreach (read_queue[i]) begin
      dropped_reads[read_queue[i].location]++;
    end
    foreach (return_queue[i]) begin
      dropped_reads[return_queue[i].location]++;
    end
    write_queue.delete();
    read_queue.delete();
    return_queue.delete();
  end

  // initialization and frequency change
  task automatic wait_cycles(int n);
    repeat (n) @(posedge phy_clk);
  endtask

  initial begin
    longint fall_ps;
    logic   next_rate;
    name = $sformatf("PC%0d", PC);
    refresh_source = "REFab";
    trace = $test$plusargs("dfi_trace");
    if (!$value$plusargs("dfi_output_delay_ps=%d", output_delay_ps)) begin
      output_delay_ps = 0;
    end
    rate = 0;
    self_refresh = 0;
    running = 0;
    init_done = 0;
    switching = 0;
    in_update = 0;
    cycle = 0;
    need_precharge_all = 0;
    refresh_debt_ps = 0;
    valid_phases = 0;
    rddata = '0;
    partial_pending = 0;
    reset_assert_ps = -1;
    held_valid = 0;
    refresh_count = 0;
    activate_count = 0;
    read_count = 0;
    write_count = 0;
    rate_change_count = 0;
    init_count = 0;
    ctrlupd_expected = 0;
    last_phyupd_type = 0;
    last_activate_ps = 0;
    for (int b = 0; b < 16; b++) begin
      banks[b].open = 0;
      banks[b].row = 0;
    end
    forget_history();

    forever begin
      // initialization after the DFI reset
      init_done = 0;
      running = 0;
      switching = 0;
      wait (dfi_rst_n === 1'b1);
      @(posedge dfi_clk_fast);
      while (dfi_rst_n && !init_start) begin
        @(posedge dfi_clk_fast);
      end
      if (!dfi_rst_n) begin
        continue;
      end
      if (frequency > 5'd1) begin
        report_error($sformatf("%s: init_start with frequency %0d", name, frequency));
      end
      if (frequency[0] != rate) begin
        restate_history(rate, frequency[0]);
      end
      rate = frequency[0];
      read_queue.delete();
      write_queue.delete();
      return_queue.delete();
      wait_cycles(INIT_CYCLES);
      if (!dfi_rst_n) begin
        continue;
      end
      init_done <= 1;
      need_precharge_all = 1;
      refresh_debt_ps = 0;
      init_count++;
      while (dfi_rst_n && init_start) begin
        @(posedge dfi_clk_fast);
      end
      running = 1;

      // traffic until a frequency change or a reset
      while (dfi_rst_n) begin
        @(posedge dfi_clk_fast);
        if (!dfi_rst_n || !init_start) begin
          continue;
        end
        if (!lp_ctrl_req || !lp_ctrl_ack || !dram_clk_disable || !self_refresh) begin
          report_error($sformatf("%s: init_start without self-refresh, lp_ctrl_req, lp_ctrl_ack and dram_clk_disable",
                                 name));
        end
        if (frequency > 5'd1) begin
          report_error($sformatf("%s: frequency change to point %0d", name, frequency));
        end
        next_rate = frequency[0];
        switching = 1;
        running = 0;
        wait_cycles(4);
        if (!dfi_rst_n) begin
          break;
        end
        init_done <= 0;
        fork
          begin
            @(negedge init_start);
            fall_ps = now_ps();
          end
          begin
            wait (!dfi_rst_n);
          end
        join_any
        disable fork;
        if (!dfi_rst_n) begin
          break;
        end
        if (next_rate != rate && !on_edge(next_rate, fall_ps)) begin
          report_error($sformatf("%s: init_start fell off the new clock, DFI clock not switched", name));
        end
        rate = next_rate;
        forget_history();
        wait_cycles(INIT_CYCLES);
        if (!dfi_rst_n) begin
          break;
        end
        init_done <= 1;
        switching = 0;
        running = 1;
        rate_change_count++;
        if (ctrlupd_expected) begin
          report_error($sformatf("%s: no ctrlupd_req after the previous rate change", name));
        end
        ctrlupd_expected = 1;
      end
    end
  end

  // PHY reset
  assign init_complete = init_done && dfi_rst_n;
  assign rddata_valid = valid_phases & {8{dfi_rst_n}};

  // low-power acknowledge
  always @(posedge phy_clk) begin
    if (!dfi_rst_n) begin
      lp_ctrl_ack <= 0;
      lp_delay <= 0;
    end else if (lp_ctrl_req != lp_ctrl_ack) begin
      lp_delay <= lp_delay + 1;
      if (lp_delay >= 2) begin
        lp_ctrl_ack <= lp_ctrl_req;
        lp_delay <= 0;
      end
    end else begin
      lp_delay <= 0;
    end
  end

  // controller update
  always @(posedge phy_clk) begin
    if (!dfi_rst_n) begin
      ctrlupd_ack <= 0;
      ctrlupd_high_cycles <= 0;
    end else if (ctrlupd_req) begin
      if (ctrlupd_high_cycles == 0) begin
        ctrlupd_count++;
        if (!ctrlupd_expected) begin
          $display("NOTE %s: ctrlupd_req outside a rate change", name);
        end
        ctrlupd_expected = 0;
        ctrlupd_ack_delay = 2 + $urandom_range(0, 4);
      end
      ctrlupd_high_cycles <= ctrlupd_high_cycles + 1;
      if (ctrlupd_ack_enable && ctrlupd_high_cycles >= ctrlupd_ack_delay) begin
        ctrlupd_ack <= 1;
      end
      if (ctrlupd_high_cycles > 18) begin
        report_error($sformatf("%s: ctrlupd_req held for more than 16 cycles", name));
      end
      if (ctrlupd_ack && ctrlupd_high_cycles > ctrlupd_ack_delay + 4) begin
        report_error($sformatf("%s: ctrlupd_req held long after ctrlupd_ack", name));
      end
    end else begin
      ctrlupd_ack <= 0;
      ctrlupd_high_cycles <= 0;
    end
  end

  // PHY update requests now and then
  initial begin
    int wait_time;
    phyupd_req = 0;
    phyupd_type = 0;
    phyupd_count = 0;
    forever begin
      wait_time = $urandom_range(1500, 4000);
      wait_cycles(wait_time);
      if (!phyupd_enable || !running || !dfi_rst_n) begin
        continue;
      end
      phyupd_type <= 2'($urandom_range(0, 3));
      phyupd_req <= 1;
      wait_time = 0;
      while (dfi_rst_n && !phyupd_ack && wait_time < 40000) begin
        @(posedge phy_clk);
        wait_time++;
      end
      if (!dfi_rst_n) begin
        phyupd_req <= 0;
        continue;
      end
      if (!phyupd_ack) begin
        report_error($sformatf("%s: phyupd_req not granted in 40000 cycles", name));
        phyupd_req <= 0;
        continue;
      end
      if (write_queue.size() != 0 || read_queue.size() != 0) begin
        report_error($sformatf("%s: phyupd_ack with column data outstanding", name));
      end
      @(posedge phy_clk);
      in_update = 1;
      last_phyupd_type = phyupd_type;
      phyupd_count++;
      wait_cycles($urandom_range(16, 48));
      in_update = 0;
      phyupd_req <= 0;
      wait_time = 0;
      while (dfi_rst_n && phyupd_ack && wait_time < 8) begin
        @(posedge phy_clk);
        wait_time++;
      end
      if (dfi_rst_n && phyupd_ack) begin
        report_error($sformatf("%s: phyupd_ack still high after phyupd_req fell", name));
      end
    end
  end

  function automatic bit is_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && return_queue.size() == 0;
  endfunction

  // final state
  function automatic void check_end();
    if (ctrlupd_expected) begin
      report_error($sformatf("%s: no ctrlupd_req after the last rate change", name));
    end
    if (!is_idle()) begin
      report_error($sformatf("%s: column data outstanding at the end", name));
    end
    foreach (dropped_reads[location]) begin
      report_error($sformatf("%s: RD to location %h dropped by a DFI reset and never sent again", name, location));
    end
  endfunction

endmodule
