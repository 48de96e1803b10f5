// DFI sequencer and port registers
module nk_dfi_sequencer
  import nk_pkg::*;
(
  input  logic             clk_dfi,
  input  logic             rst_dfi_n,
  input  dfi_config_t      dfi_config,
  input  logic [15:0]      dfi_tfaw,

  // core-domain levels
  input  logic             rate_current,
  input  logic             freq_request,
  input  logic             freq_target,
  input  logic             link_hold_core,
  input  logic             dram_self_refresh,

  // command FIFO
  input  logic [7:0][21:0] cmd_words,
  input  logic [3:0]       cmd_wptr_gray,
  output logic [3:0]       cmd_rptr_gray,

  // write-data FIFO
  input  logic [6:0]       wd_wptr_gray,
  output logic             wd_read,
  output logic [5:0]       wd_raddr,
  input  logic [255:0]     wd_rdata,
  output logic [6:0]       wd_sent_gray,

  // read-data FIFO
  output logic             rf_write,
  output logic [5:0]       rf_waddr,
  output logic [255:0]     rf_wdata,
  output logic [6:0]       rf_wptr_gray,

  // status toward the core side
  output logic             link_hold_dfi,
  output logic             link_seen_dfi,
  output logic             in_reset_dfi,
  output logic             ready_dfi,
  output logic             self_refresh_dfi,
  output logic             srx_done_dfi,
  output logic             refresh_toggle_dfi,
  output logic             init_complete_dfi,
  output logic             phyupd_toggle_dfi,
  output logic [1:0]       phyupd_type_dfi,
  output logic             rddata_partial_dfi,
  output logic             freq_stopped_dfi,
  output logic             freq_done_dfi,

  // DFI
  output logic [2:0]       dfi_row_cmd,
  output logic [3:0]       dfi_row_bank,
  output logic [14:0]      dfi_row_addr,
  output logic [1:0]       dfi_col_cmd,
  output logic [3:0]       dfi_col_bank,
  output logic [4:0]       dfi_col_addr,
  output logic [7:0]       dfi_wrdata_en,
  output logic [255:0]     dfi_wrdata,
  output logic [7:0]       dfi_rddata_en,
  input  logic [7:0]       dfi_rddata_valid,
  input  logic [255:0]     dfi_rddata,
  output logic             dfi_init_start,
  output logic [4:0]       dfi_frequency,
  input  logic             dfi_init_complete,
  output logic             dfi_ctrlupd_req,
  input  logic             dfi_ctrlupd_ack,
  input  logic             dfi_phyupd_req,
  input  logic [1:0]       dfi_phyupd_type,
  output logic             dfi_phyupd_ack,
  output logic             dfi_lp_ctrl_req,
  output logic [3:0]       dfi_lp_ctrl_wakeup,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             dfi_lp_ctrl_ack,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             dfi_dram_clk_disable
);

  typedef enum logic [3:0] {
    ST_HOLD       = 4'd0,
    ST_INIT       = 4'd1,
    ST_INIT_SRX   = 4'd2,
    ST_PREA       = 4'd3,
    ST_RUN        = 4'd4,
    ST_PHYUPD     = 4'd5,
    ST_FREQ_PREA  = 4'd6,
    ST_FREQ_SRE   = 4'd7,
    ST_FREQ_LP    = 4'd8,
    ST_FREQ_START = 4'd9,
    ST_FREQ_STOP  = 4'd10,
    ST_FREQ_HALT  = 4'd11,
    ST_FREQ_WAKE  = 4'd12,
    ST_FREQ_SRX   = 4'd13,
    ST_FREQ_UPD   = 4'd14
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        need_init;
  logic [3:0]  update_count;
  logic        target_q;

  logic        rate_sync;
  logic        freq_request_sync;
  logic        freq_target_sync;
  logic        hold_core_sync;
  logic        self_refresh_core_sync;
  logic        hold_rfc;
  timing_t     timing_set;
  timing_t     timing;
  logic [7:0]  t_faw;

  logic [7:0]   rddata_valid_q;
  logic [255:0] rddata_q;
  logic         ctrlupd_ack_q;
  logic         lp_ctrl_ack_q;
  logic         phyupd_req_q;
  logic [1:0]   phyupd_type_q;

  logic [3:0]  cmd_wptr_sync;
  logic [3:0]  cmd_rptr;
  logic [6:0]  wd_wptr_sync;
  logic [6:0]  wd_claim;
  logic [6:0]  wd_rptr;
  logic [6:0]  wd_sent;
  logic [6:0]  rf_wptr;
  logic        fifo_clear;

  logic        cur_valid;
  cmd_op_t     cur_op;
  logic [3:0]  cur_bank;
  logic [14:0] cur_address;
  logic [21:0] head_word;
  logic        cmd_available;
  logic        wd_available;
  logic        stopping;
  logic        quiet;
  logic        cur_ok;
  logic        cur_known;
  logic        cur_issue;
  logic        cur_drop;
  logic        cur_load;

  logic        do_act;
  logic        do_pre;
  logic        do_prea;
  logic        do_ref;
  logic        do_rd;
  logic        do_wr;
  logic        do_sre;
  logic        do_srx;
  logic        sre_taken;
  logic        srx_taken;
  logic        act_ok;
  logic        pre_ok;
  logic        rd_ok;
  logic        wr_ok;
  logic        prea_ok;
  logic        ref_ok;

  logic [7:0]  now;
  logic [7:0]  rden_delay;
  logic [7:0]  wl_delay;
  logic        rd_pipe_full;
  logic        rd_pipe_empty;
  logic        rd_fire;
  logic        wr_pipe_full;
  logic        wr_pipe_empty;
  logic        wr_fire;
  logic        wr_fire_q;
  logic        wr_taken;
  logic [6:0]  reads_open;
  logic        rd_full;
  logic        rd_return;
  logic [15:0] refresh_count;
  logic        refresh_running;

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray7(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // synchronize core-domain levels
  nk_sync u_sync_rate (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .d     (rate_current),
    .q     (rate_sync)
  );

  nk_sync u_sync_freq_request (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .d     (freq_request),
    .q     (freq_request_sync)
  );

  nk_sync u_sync_freq_target (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .d     (freq_target),
    .q     (freq_target_sync)
  );

  nk_sync u_sync_hold (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .d     (link_hold_core),
    .q     (hold_core_sync)
  );

  nk_sync u_sync_self_refresh (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .d     (dram_self_refresh),
    .q     (self_refresh_core_sync)
  );

  nk_dfi_gray_sync #(.WIDTH(4)) u_sync_cmd_wptr (
    .clk    (clk_dfi),
    .rst_n  (rst_dfi_n),
    .gray   (cmd_wptr_gray),
    .binary (cmd_wptr_sync)
  );

  nk_dfi_gray_sync #(.WIDTH(7)) u_sync_wd_wptr (
    .clk    (clk_dfi),
    .rst_n  (rst_dfi_n),
    .gray   (wd_wptr_gray),
    .binary (wd_wptr_sync)
  );

  assign timing_set = rate_sync ? dfi_config.slow : dfi_config.fast;
  assign t_faw      = rate_sync ? dfi_tfaw[15:8] : dfi_tfaw[7:0];

  // The enable registers load one cycle before the port shows them, and
  // write data is read from the RAM one cycle before that, so tRDEN must be
  // at least 1 and tWL at least 2. Smaller values are raised to these, and
  // the raised tWL also counts in tWR and tWTR.
  always_comb begin
    timing = timing_set;
    if (timing_set.t_wl < 8'd2) begin
      timing.t_wl = 8'd2;
    end
  end

  // input registers
  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      rddata_valid_q    <= '0;
      init_complete_dfi <= 1'b0;
      ctrlupd_ack_q     <= 1'b0;
      lp_ctrl_ack_q     <= 1'b0;
      phyupd_req_q      <= 1'b0;
      phyupd_type_q     <= '0;
    end else begin
      rddata_valid_q    <= dfi_rddata_valid;
      init_complete_dfi <= dfi_init_complete;
      ctrlupd_ack_q     <= dfi_ctrlupd_ack;
      lp_ctrl_ack_q     <= dfi_lp_ctrl_ack;
      phyupd_req_q      <= dfi_phyupd_req;
      phyupd_type_q     <= dfi_phyupd_type;
    end
  end

  always_ff @(posedge clk_dfi) begin
    rddata_q <= dfi_rddata;
  end

  // command head
  assign head_word     = cmd_words[cmd_rptr[2:0]];
  assign cmd_available = (cmd_rptr != cmd_wptr_sync);
  assign wd_available  = (wd_claim != wd_wptr_sync);
  assign stopping      = hold_core_sync || freq_request_sync || phyupd_req_q;
  assign quiet         = !cur_valid && wr_pipe_empty && !wr_fire_q && !wr_taken && rd_pipe_empty
                         && (reads_open == 7'd0);

  always_comb begin
    cur_known = 1'b1;
    case (cur_op)
      CMD_ACT:  cur_ok = act_ok;
      CMD_PRE:  cur_ok = pre_ok;
      CMD_PREA: cur_ok = prea_ok;
      CMD_REF:  cur_ok = ref_ok;
      CMD_RD:   cur_ok = rd_ok && !rd_pipe_full;
      CMD_WR:   cur_ok = wr_ok && !wr_pipe_full && wd_available;
      default: begin
        cur_ok    = 1'b0;
        cur_known = 1'b0;
      end
    endcase
  end

  // A WR left without data when the core side resets would never get it,
  // so it is dropped instead of issued. Unknown codes are dropped as well.
  assign cur_issue = rst_dfi_n && (state == ST_RUN) && cur_valid && cur_ok;
  assign cur_drop  = rst_dfi_n && (state == ST_RUN) && cur_valid
                     && (!cur_known || (hold_core_sync && (cur_op == CMD_WR) && !wd_available));
  assign cur_load  = rst_dfi_n && (state == ST_RUN) && !stopping && cmd_available
                     && (!cur_valid || cur_issue || cur_drop);

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= 1'b1;
    end else if (cur_issue || cur_drop) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (cur_load) begin
      cur_op      <= cmd_op_t'(head_word[21:19]);
      cur_bank    <= head_word[18:15];
      cur_address <= head_word[14:0];
    end
  end

  // commands of this cycle
  assign do_act  = cur_issue && (cur_op == CMD_ACT);
  assign do_pre  = cur_issue && (cur_op == CMD_PRE);
  assign do_ref  = cur_issue && (cur_op == CMD_REF);
  assign do_rd   = cur_issue && (cur_op == CMD_RD);
  assign do_wr   = cur_issue && (cur_op == CMD_WR);
  assign do_prea = (cur_issue && (cur_op == CMD_PREA))
                   || (rst_dfi_n && ((state == ST_PREA) || (state == ST_FREQ_PREA)) && prea_ok);
  assign do_sre  = rst_dfi_n && (state == ST_FREQ_SRE) && ref_ok;
  assign do_srx  = rst_dfi_n && ((state == ST_INIT_SRX) || (state == ST_FREQ_SRX));

  // The reset cleared the timing counters, while a REFab or SRX just before
  // it may still run in the DRAM. Hold tRFC through every initialization
  // handshake, because no record of that command survives a core reset
  // that falls inside the DFI reset.
  assign hold_rfc = rst_dfi_n && (state == ST_INIT);

  nk_dfi_timing u_timing (
    .clk     (clk_dfi),
    .rst_n   (rst_dfi_n),
    .timing  (timing),
    .t_faw   (t_faw),
    .bank    (cur_bank),
    .do_act  (do_act),
    .do_pre  (do_pre),
    .do_prea (do_prea),
    .do_ref  (do_ref),
    .do_rd   (do_rd),
    .do_wr   (do_wr),
    .do_srx  (do_srx),
    .hold_rfc (hold_rfc),
    .act_ok  (act_ok),
    .pre_ok  (pre_ok),
    .rd_ok   (rd_ok),
    .wr_ok   (wr_ok),
    .prea_ok (prea_ok),
    .ref_ok  (ref_ok)
  );

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      ST_HOLD: begin
        if (link_seen_dfi && !hold_core_sync) begin
          state_next = need_init ? ST_INIT : ST_PREA;
        end
      end
      ST_INIT: begin
        if (init_complete_dfi) begin
          state_next = self_refresh_core_sync ? ST_INIT_SRX : ST_PREA;
        end
      end
      ST_INIT_SRX: begin
        state_next = ST_PREA;
      end
      ST_PREA: begin
        if (do_prea) begin
          state_next = ST_RUN;
        end
      end
      ST_RUN: begin
        if (quiet && hold_core_sync) begin
          state_next = ST_HOLD;
        end else if (quiet && freq_request_sync) begin
          state_next = ST_FREQ_PREA;
        end else if (quiet && phyupd_req_q) begin
          state_next = ST_PHYUPD;
        end
      end
      ST_PHYUPD: begin
        if (!phyupd_req_q) begin
          state_next = ST_RUN;
        end
      end
      ST_FREQ_PREA: begin
        if (do_prea) begin
          state_next = ST_FREQ_SRE;
        end
      end
      ST_FREQ_SRE: begin
        if (do_sre) begin
          state_next = ST_FREQ_LP;
        end
      end
      // The low-power request is up from here; the PHY's acknowledge, or
      // 15 cycles without one, lets the frequency change go on.
      ST_FREQ_LP: begin
        if (lp_ctrl_ack_q || (update_count == 4'd15)) begin
          state_next = ST_FREQ_START;
        end
      end
      ST_FREQ_START: begin
        state_next = ST_FREQ_STOP;
      end
      ST_FREQ_STOP: begin
        if (!init_complete_dfi) begin
          state_next = ST_FREQ_HALT;
        end
      end
      // The request falls in the same core cycle in which the rate report
      // takes the new rate, and only after the mux has enabled the new source.
      // Both are needed before init_start may fall, since they cross apart.
      ST_FREQ_HALT: begin
        if (!freq_request_sync && (rate_sync == target_q)) begin
          state_next = ST_FREQ_WAKE;
        end
      end
      ST_FREQ_WAKE: begin
        if (init_complete_dfi) begin
          state_next = ST_FREQ_SRX;
        end
      end
      ST_FREQ_SRX: begin
        state_next = ST_FREQ_UPD;
      end
      ST_FREQ_UPD: begin
        if (ctrlupd_ack_q || (update_count == 4'd15)) begin
          state_next = ST_RUN;
        end
      end
      default: begin
        state_next = ST_HOLD;
      end
    endcase
  end

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      state        <= ST_HOLD;
      need_init    <= 1'b1;
      update_count <= '0;
      target_q     <= 1'b0;
    end else begin
      state <= state_next;
      if (state == ST_INIT) begin
        need_init <= 1'b0;
      end
      if ((state == ST_FREQ_UPD) || (state == ST_FREQ_LP)) begin
        update_count <= update_count + 4'd1;
      end else begin
        update_count <= '0;
      end
      if ((state == ST_RUN) && (state_next == ST_FREQ_PREA)) begin
        target_q <= freq_target_sync;
      end
    end
  end

  // FIFO link: held, and seen the core side held
  assign fifo_clear = (state == ST_HOLD) && hold_core_sync;

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      link_hold_dfi <= 1'b1;
      link_seen_dfi <= 1'b0;
      in_reset_dfi  <= 1'b1;
    end else begin
      link_hold_dfi <= (state_next == ST_HOLD);
      link_seen_dfi <= ((state == ST_HOLD) || (state_next == ST_HOLD)) && (link_seen_dfi || hold_core_sync);
      in_reset_dfi  <= 1'b0;
    end
  end

  // command FIFO read side
  always_ff @(posedge clk_dfi) begin
    if (fifo_clear) begin
      cmd_rptr      <= '0;
      cmd_rptr_gray <= '0;
    end else if (cur_load) begin
      cmd_rptr      <= cmd_rptr + 4'd1;
      cmd_rptr_gray <= gray4(cmd_rptr + 4'd1);
    end
  end

  // data enable delays
  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      now <= '0;
    end else begin
      now <= now + 8'd1;
    end
  end

  // raise tRDEN to 1
  assign rden_delay = (timing.t_rden == 8'd0) ? 8'd1 : timing.t_rden;
  assign wl_delay   = timing.t_wl - 8'd1;

  nk_dfi_delay u_rden_delay (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .now   (now),
    .push  (do_rd),
    .due   (now + rden_delay),
    .full  (rd_pipe_full),
    .empty (rd_pipe_empty),
    .fire  (rd_fire)
  );

  nk_dfi_delay u_wrdata_delay (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .now   (now),
    .push  (do_wr),
    .due   (now + wl_delay),
    .full  (wr_pipe_full),
    .empty (wr_pipe_empty),
    .fire  (wr_fire)
  );

  // write data out of the FIFO
  assign wd_read  = rst_dfi_n && wr_fire;
  assign wd_raddr = wd_rptr[5:0];

  always_ff @(posedge clk_dfi) begin
    if (fifo_clear) begin
      wd_claim     <= '0;
      wd_rptr      <= '0;
      wd_sent      <= '0;
      wd_sent_gray <= '0;
    end else begin
      if (do_wr) begin
        wd_claim <= wd_claim + 7'd1;
      end
      if (wd_read) begin
        wd_rptr <= wd_rptr + 7'd1;
      end
      if (rst_dfi_n && wr_taken) begin
        wd_sent      <= wd_sent + 7'd1;
        wd_sent_gray <= gray7(wd_sent + 7'd1);
      end
    end
  end

  // read data into the FIFO
  //
  // Data that returns while the core side is held belongs to reads that the
  // core side has already forgotten, so it is counted but not stored.
  assign rd_full   = (rddata_valid_q == 8'hff);
  assign rd_return = rd_full && (reads_open != 7'd0);
  assign rf_write  = rst_dfi_n && rd_return && !hold_core_sync;
  assign rf_waddr  = rf_wptr[5:0];
  assign rf_wdata  = rddata_q;

  always_ff @(posedge clk_dfi) begin
    if (fifo_clear) begin
      rf_wptr      <= '0;
      rf_wptr_gray <= '0;
    end else if (rf_write) begin
      rf_wptr      <= rf_wptr + 7'd1;
      rf_wptr_gray <= gray7(rf_wptr + 7'd1);
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      reads_open         <= '0;
      rddata_partial_dfi <= 1'b0;
    end else begin
      reads_open <= reads_open + 7'(do_rd) - 7'(rd_return);
      if ((rddata_valid_q != 8'h00) && !rd_full) begin
        rddata_partial_dfi <= 1'b1;
      end
    end
  end

  // refresh interval
  //
  // Leaving the FIFO hold asks for one refresh at once, to make up for the
  // interval that fell due while the core side could not take the request.
  // The interval restarts at SRX, because the count left from before a rate
  // change is in cycles of the old clock.
  assign refresh_running = (state != ST_HOLD) && (state != ST_INIT) && !self_refresh_dfi;

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      refresh_count      <= '0;
      refresh_toggle_dfi <= 1'b0;
    end else if ((state == ST_HOLD) && (state_next != ST_HOLD)) begin
      refresh_count      <= timing.t_refi;
      refresh_toggle_dfi <= !refresh_toggle_dfi;
    end else if (do_srx) begin
      refresh_count <= timing.t_refi;
    end else if (refresh_running) begin
      if (refresh_count[15:1] == 15'd0) begin
        refresh_count      <= timing.t_refi;
        refresh_toggle_dfi <= !refresh_toggle_dfi;
      end else begin
        refresh_count <= refresh_count - 16'd1;
      end
    end
  end

  // status levels
  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      ready_dfi         <= 1'b0;
      freq_stopped_dfi  <= 1'b0;
      freq_done_dfi     <= 1'b0;
      phyupd_toggle_dfi <= 1'b0;
      phyupd_type_dfi   <= '0;
    end else begin
      ready_dfi        <= ((state_next == ST_RUN) || (state_next == ST_PHYUPD))
                          && !freq_request_sync && !hold_core_sync;
      freq_stopped_dfi <= (state_next == ST_FREQ_HALT);
      if ((state == ST_FREQ_UPD) && (state_next == ST_RUN)) begin
        freq_done_dfi <= 1'b1;
      end else if (freq_request_sync) begin
        freq_done_dfi <= 1'b0;
      end
      if ((state == ST_RUN) && (state_next == ST_PHYUPD)) begin
        phyupd_toggle_dfi <= !phyupd_toggle_dfi;
        phyupd_type_dfi   <= phyupd_type_q;
      end
    end
  end

  // self-refresh as the PHY takes it
  //
  // The PHY takes SRE and SRX in the cycle after the port shows them, and
  // takes nothing while the DFI reset is asserted. A DFI reset clears the two
  // levels only in its second cycle (in_reset_dfi already set), so each level
  // lasts at least two DFI cycles, and at least one core edge samples it well
  // clear of both of its edges.
  assign sre_taken = rst_dfi_n && (dfi_row_cmd == ROW_SRE);
  assign srx_taken = rst_dfi_n && (dfi_row_cmd == ROW_SRX);

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n && in_reset_dfi) begin
      self_refresh_dfi <= 1'b0;
      srx_done_dfi     <= 1'b0;
    end else if (sre_taken) begin
      self_refresh_dfi <= 1'b1;
      srx_done_dfi     <= 1'b0;
    end else if (srx_taken) begin
      self_refresh_dfi <= 1'b0;
      srx_done_dfi     <= 1'b1;
    end
  end

  // port registers
  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      dfi_row_cmd          <= ROW_NOP;
      dfi_row_bank         <= '0;
      dfi_row_addr         <= '0;
      dfi_col_cmd          <= COL_NOP;
      dfi_col_bank         <= '0;
      dfi_col_addr         <= '0;
      dfi_wrdata_en        <= '0;
      dfi_wrdata           <= '0;
      dfi_rddata_en        <= '0;
      dfi_init_start       <= 1'b0;
      dfi_frequency        <= '0;
      dfi_ctrlupd_req      <= 1'b0;
      dfi_phyupd_ack       <= 1'b0;
      dfi_lp_ctrl_req      <= 1'b0;
      dfi_lp_ctrl_wakeup   <= '0;
      dfi_dram_clk_disable <= 1'b0;
    end else begin
      if (do_act) begin
        dfi_row_cmd <= ROW_ACT;
      end else if (do_pre) begin
        dfi_row_cmd <= ROW_PRE;
      end else if (do_prea) begin
        dfi_row_cmd <= ROW_PREA;
      end else if (do_ref) begin
        dfi_row_cmd <= ROW_REF;
      end else if (do_sre) begin
        dfi_row_cmd <= ROW_SRE;
      end else if (do_srx) begin
        dfi_row_cmd <= ROW_SRX;
      end else begin
        dfi_row_cmd <= ROW_NOP;
      end
      if (do_act || do_pre) begin
        dfi_row_bank <= cur_bank;
      end
      if (do_act) begin
        dfi_row_addr <= cur_address;
      end

      if (do_rd) begin
        dfi_col_cmd <= COL_RD;
      end else if (do_wr) begin
        dfi_col_cmd <= COL_WR;
      end else begin
        dfi_col_cmd <= COL_NOP;
      end
      if (do_rd || do_wr) begin
        dfi_col_bank <= cur_bank;
        dfi_col_addr <= cur_address[4:0];
      end

      dfi_rddata_en <= {8{rd_fire}};
      dfi_wrdata_en <= {8{wr_fire_q}};
      if (wr_fire_q) begin
        dfi_wrdata <= wd_rdata;
      end

      dfi_init_start       <= (state_next == ST_INIT) || (state_next == ST_FREQ_STOP)
                              || (state_next == ST_FREQ_HALT);
      dfi_lp_ctrl_req      <= (state_next >= ST_FREQ_LP) && (state_next <= ST_FREQ_WAKE);
      dfi_dram_clk_disable <= (state_next >= ST_FREQ_START) && (state_next <= ST_FREQ_WAKE);
      dfi_ctrlupd_req      <= (state_next == ST_FREQ_UPD);
      dfi_phyupd_ack       <= (state_next == ST_PHYUPD);
      dfi_lp_ctrl_wakeup   <= dfi_config.lp_wakeup;
      dfi_frequency        <= {4'd0, (state_next >= ST_FREQ_LP) ? target_q : rate_sync};
    end
  end

  // A burst counts as sent only after the PHY has taken it from the port
  // registers, one cycle after they show it. A DFI reset in that cycle then
  // reports the WR lost instead of done.
  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      wr_fire_q <= 1'b0;
      wr_taken  <= 1'b0;
    end else begin
      wr_fire_q <= wd_read;
      wr_taken  <= wr_fire_q;
    end
  end

endmodule
