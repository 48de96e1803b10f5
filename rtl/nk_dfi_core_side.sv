// DFI path, core clock side
module nk_dfi_core_side
  import nk_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  rst_power_up_n,

  // scheduler, write buffer and response
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  dfi_cmd_t              cmd,
  input  logic                  wdata_valid,
  output logic                  wdata_ready,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output read_tag_t             rd_tag,
  output logic [6:0]            read_credits,
  output logic                  wr_done_valid,
  output logic [IDX_W-1:0]      wr_done_idx,
  output logic                  lost_valid,
  output logic [IDX_W-1:0]      lost_idx,
  output logic                  refresh_request,
  output logic                  dfi_ready,
  output logic                  dfi_idle,
  output logic                  dfi_in_reset,
  output logic                  init_complete_core,
  output logic [1:0]            phyupd_type_core,
  output logic                  rddata_partial_core,
  input  logic                  freq_request,
  output logic                  freq_stopped,
  output logic                  freq_done,

  // command FIFO
  output logic [7:0][21:0]      cmd_words,
  output logic [3:0]            cmd_wptr_gray,
  input  logic [3:0]            cmd_rptr_gray,

  // write-data FIFO
  output logic                  wd_write,
  output logic [5:0]            wd_waddr,
  output logic [6:0]            wd_wptr_gray,
  input  logic [6:0]            wd_sent_gray,

  // read-data FIFO
  output logic                  rf_read,
  output logic [5:0]            rf_raddr,
  input  logic [6:0]            rf_wptr_gray,

  // link to the DFI side
  output logic                  link_hold_core,
  output logic                  dram_self_refresh,
  input  logic                  link_hold_dfi,
  input  logic                  link_seen_dfi,
  input  logic                  in_reset_dfi,
  input  logic                  ready_dfi,
  input  logic                  self_refresh_dfi,
  input  logic                  srx_done_dfi,
  input  logic                  refresh_toggle_dfi,
  input  logic                  init_complete_dfi,
  input  logic                  phyupd_toggle_dfi,
  input  logic [1:0]            phyupd_type_dfi,
  input  logic                  rddata_partial_dfi,
  input  logic                  freq_stopped_dfi,
  input  logic                  freq_done_dfi
);

  // FIFO link state; bit 1 low means the FIFO side is held
  typedef enum logic [1:0] {
    LINK_ASK     = 2'b00,
    LINK_SETTLE  = 2'b01,
    LINK_RELEASE = 2'b10,
    LINK_RUN     = 2'b11
  } link_state_t;

  link_state_t link_state;
  logic [1:0]  settle_count;
  logic        link_run;
  logic        fifo_clear;
  logic        dfi_restart;
  logic        dfi_restart_q;

  logic        hold_dfi_sync;
  logic        seen_dfi_sync;
  logic        ready_dfi_sync;
  logic        self_refresh_sync;
  logic        srx_done_sync;
  logic        refresh_toggle_sync;
  logic        refresh_toggle_q;
  logic        phyupd_toggle_sync;
  logic        phyupd_toggle_q;
  logic        stopped_sync;
  logic        done_sync;
  logic        in_reset_sync;

  logic [3:0]  cmd_wptr;
  logic [3:0]  cmd_rptr_sync;
  logic [6:0]  wd_wptr;
  logic [6:0]  wd_sent_sync;
  logic [6:0]  wd_done_count;
  logic [6:0]  rf_wptr_sync;
  logic [6:0]  rf_rptr;
  logic        rf_out_valid;

  logic        cmd_push;
  logic        push_valid;
  logic        push_fresh;
  logic        push_drain;
  dfi_cmd_t    push_cmd;
  logic        cmd_write;
  logic        cmd_full;
  logic [6:0]  list_credits;
  logic [14:0] cmd_address;
  logic        wd_room;
  logic        cmd_is_read;
  logic        cmd_is_write;
  logic        list_accept;
  logic        reads_empty;
  logic        writes_empty;
  logic        order_empty;
  logic        write_done;
  logic [IDX_W-1:0] write_head;
  logic        rd_pop;
  logic [3:0]  refresh_owed;
  logic [3:0]  refresh_owed_next;
  logic        refresh_event;
  logic        refresh_served;

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray7(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // synchronize DFI-side levels
  nk_sync u_sync_hold (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_hold_dfi),
    .q     (hold_dfi_sync)
  );

  nk_sync u_sync_seen (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_seen_dfi),
    .q     (seen_dfi_sync)
  );

  nk_sync #(.RESET_VALUE(1'b1)) u_sync_in_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (in_reset_dfi),
    .q     (in_reset_sync)
  );

  nk_sync u_sync_ready (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ready_dfi),
    .q     (ready_dfi_sync)
  );

  nk_sync u_sync_self_refresh (
    .clk   (clk_core),
    .rst_n (rst_power_up_n),
    .d     (self_refresh_dfi),
    .q     (self_refresh_sync)
  );

  nk_sync u_sync_srx_done (
    .clk   (clk_core),
    .rst_n (rst_power_up_n),
    .d     (srx_done_dfi),
    .q     (srx_done_sync)
  );

  nk_sync u_sync_refresh (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (refresh_toggle_dfi),
    .q     (refresh_toggle_sync)
  );

  nk_sync u_sync_init_complete (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (init_complete_dfi),
    .q     (init_complete_core)
  );

  nk_sync u_sync_phyupd (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (phyupd_toggle_dfi),
    .q     (phyupd_toggle_sync)
  );

  nk_sync u_sync_partial (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rddata_partial_dfi),
    .q     (rddata_partial_core)
  );

  nk_sync u_sync_stopped (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (freq_stopped_dfi),
    .q     (stopped_sync)
  );

  nk_sync u_sync_done (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (freq_done_dfi),
    .q     (done_sync)
  );

  nk_dfi_gray_sync #(.WIDTH(4)) u_sync_cmd_rptr (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .gray   (cmd_rptr_gray),
    .binary (cmd_rptr_sync)
  );

  nk_dfi_gray_sync #(.WIDTH(7)) u_sync_wd_sent (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .gray   (wd_sent_gray),
    .binary (wd_sent_sync)
  );

  nk_dfi_gray_sync #(.WIDTH(7)) u_sync_rf_wptr (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .gray   (rf_wptr_gray),
    .binary (rf_wptr_sync)
  );

  // FIFO link handshake
  //
  // The core side asks (link_hold_core high) and clears its pointers only
  // once the DFI side reports that it is held and has seen the request. It
  // then drops the request and runs again after the DFI side has dropped its
  // acknowledge, so a new request can never be mistaken for the old one.
  assign link_run       = (link_state == LINK_RUN);
  assign link_hold_core = !link_state[1];
  assign dfi_restart    = hold_dfi_sync && !seen_dfi_sync;
  assign fifo_clear     = (link_state == LINK_ASK) && seen_dfi_sync && order_empty && !push_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_state    <= LINK_ASK;
      settle_count  <= '0;
      dfi_restart_q <= 1'b0;
    end else begin
      dfi_restart_q <= dfi_restart;
      case (link_state)
        LINK_ASK: begin
          settle_count <= '0;
          if (fifo_clear) begin
            link_state <= LINK_SETTLE;
          end
        end
        LINK_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            link_state <= LINK_RELEASE;
          end
        end
        LINK_RELEASE: begin
          if (!seen_dfi_sync) begin
            link_state <= LINK_RUN;
          end
        end
        default: begin
          // The two levels cross separately and may skew by a cycle, so a
          // DFI reset is taken only when seen in two cycles running.
          if (dfi_restart && dfi_restart_q) begin
            link_state <= LINK_ASK;
          end
        end
      endcase
    end
  end

  // command push register
  //
  // The scheduler's pick arrives late in the cycle, so the command is taken
  // into a one-entry register ahead of the FIFO and the outstanding list.
  // The register loads whenever it empties and is not part of the FIFO depth,
  // so a stream of commands still moves one per cycle. A RD or WR left in it
  // when the link drops goes into the outstanding list alone and is reported
  // lost with the others.
  assign push_drain = push_valid && list_accept && (!link_run || !cmd_full);
  assign cmd_ready  = rst_core_n && link_run && (!push_valid || push_drain);
  assign cmd_push   = cmd_valid && cmd_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      push_valid <= 1'b0;
      push_fresh <= 1'b0;
    end else begin
      push_fresh <= cmd_push;
      if (cmd_ready) begin
        push_valid <= cmd_valid;
      end else if (push_drain) begin
        push_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (cmd_ready) begin
      push_cmd <= cmd;
    end
  end

  // command FIFO write side
  //
  // The row of an ACT and the column of a RD or WR share one field, because
  // no command needs both.
  assign cmd_address  = (push_cmd.op == CMD_ACT) ? push_cmd.row : {push_cmd.row[14:5], push_cmd.col};
  assign cmd_is_read  = push_drain && (push_cmd.op == CMD_RD);
  assign cmd_is_write = push_drain && (push_cmd.op == CMD_WR);
  assign cmd_write    = push_drain && link_run;
  assign cmd_full     = (cmd_wptr[2:0] == cmd_rptr_sync[2:0]) && (cmd_wptr[3] != cmd_rptr_sync[3]);

  always_ff @(posedge clk_core) begin
    if (fifo_clear) begin
      cmd_wptr      <= '0;
      cmd_wptr_gray <= '0;
    end else if (cmd_write) begin
      cmd_wptr      <= cmd_wptr + 4'd1;
      cmd_wptr_gray <= gray4(cmd_wptr + 4'd1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (cmd_write) begin
      cmd_words[cmd_wptr[2:0]] <= {push_cmd.op, push_cmd.bank, cmd_address};
    end
  end

  // write-data FIFO write side
  // Accept and drop data while the link is held, because the writes that it
  // belongs to are reported lost and issued again with fresh data.
  // Ready comes from a flop and leaves one place spare, so that the write
  // buffer's arbiter sees it early. It is set while at most 62 places are
  // taken, which leaves a place for the burst that may be pushed meanwhile.
  always_ff @(posedge clk_core) begin
    wd_room <= !link_run || (7'(wd_wptr - wd_done_count) < 7'd63);
  end

  assign wdata_ready = rst_core_n && wd_room;
  assign wd_write    = wdata_valid && wdata_ready && link_run;
  assign wd_waddr    = wd_wptr[5:0];

  always_ff @(posedge clk_core) begin
    if (fifo_clear) begin
      wd_wptr      <= '0;
      wd_wptr_gray <= '0;
    end else if (wd_write) begin
      wd_wptr      <= wd_wptr + 7'd1;
      wd_wptr_gray <= gray7(wd_wptr + 7'd1);
    end
  end

  // Each burst that the DFI side has sent completes the oldest WR.
  assign write_done = link_run && (wd_done_count != wd_sent_sync);

  always_ff @(posedge clk_core) begin
    if (fifo_clear) begin
      wd_done_count <= '0;
    end else if (write_done) begin
      wd_done_count <= wd_done_count + 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wr_done_valid <= 1'b0;
      wr_done_idx   <= '0;
    end else begin
      wr_done_valid <= write_done;
      wr_done_idx   <= write_head;
    end
  end

  // read-data FIFO read side, head word held in the RAM output
  assign rd_valid = rst_core_n && link_run && rf_out_valid;
  assign rd_pop   = rd_valid && rd_ready;
  assign rf_read  = link_run && (rf_rptr != rf_wptr_sync) && (!rf_out_valid || rd_pop);
  assign rf_raddr = rf_rptr[5:0];

  always_ff @(posedge clk_core) begin
    if (fifo_clear) begin
      rf_rptr      <= '0;
      rf_out_valid <= 1'b0;
    end else begin
      if (rf_read) begin
        rf_rptr <= rf_rptr + 7'd1;
      end
      if (rf_read) begin
        rf_out_valid <= 1'b1;
      end else if (rd_pop) begin
        rf_out_valid <= 1'b0;
      end
    end
  end

  // outstanding commands
  nk_dfi_outstanding u_outstanding (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .push_read    (cmd_is_read),
    .push_write   (cmd_is_write),
    .push_tag     (push_cmd.tag),
    .read_done    (rd_pop),
    .write_done   (write_done),
    .walk         (link_state == LINK_ASK),
    .read_head    (rd_tag),
    .write_head   (write_head),
    .lost_valid   (lost_valid),
    .lost_idx     (lost_idx),
    .order_empty  (order_empty),
    .reads_empty  (reads_empty),
    .writes_empty (writes_empty),
    .accept       (list_accept),
    .read_credits (list_credits)
  );

  // A RD waiting in the push register holds its credit already.
  assign read_credits = list_credits - 7'(push_valid && (push_cmd.op == CMD_RD));

  // status toward the scheduler and rate controller
  assign dfi_ready    = ready_dfi_sync && link_run;
  assign dfi_idle     = link_run && !push_valid && (cmd_wptr == cmd_rptr_sync) && reads_empty && writes_empty;
  assign dfi_in_reset = in_reset_sync;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      freq_stopped <= 1'b0;
      freq_done    <= 1'b0;
    end else begin
      freq_stopped <= stopped_sync && freq_request;
      freq_done    <= done_sync && !freq_request;
    end
  end

  // Self-refresh record of the DRAM. Only a power-up clears it, so that it
  // holds through core and DFI resets in any overlap, and it follows the DFI
  // side's takings during a core reset too. An SRX level can be cut to two
  // DFI cycles by a DFI reset right after it, so the clear goes ahead of the
  // set. The DFI side's ready level clears it as well.
  always_ff @(posedge clk_core) begin
    if (!rst_power_up_n) begin
      dram_self_refresh <= 1'b0;
    end else if (srx_done_sync) begin
      dram_self_refresh <= 1'b0;
    end else if (self_refresh_sync) begin
      dram_self_refresh <= 1'b1;
    end else if (ready_dfi_sync) begin
      dram_self_refresh <= 1'b0;
    end
  end

  // refresh requests, one owed per tREFI interval
  assign refresh_event  = (refresh_toggle_sync != refresh_toggle_q);
  assign refresh_served = push_fresh && (push_cmd.op == CMD_REF);

  always_comb begin
    refresh_owed_next = refresh_owed;
    if (refresh_event && (refresh_owed_next != 4'hf)) begin
      refresh_owed_next = refresh_owed_next + 4'd1;
    end
    if (refresh_served && (refresh_owed_next != 4'd0)) begin
      refresh_owed_next = refresh_owed_next - 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      refresh_toggle_q <= 1'b0;
      refresh_owed     <= '0;
    end else begin
      refresh_toggle_q <= refresh_toggle_sync;
      refresh_owed     <= refresh_owed_next;
    end
  end

  // A REF is counted one cycle after the push, so the request leaves it out
  // at once and falls in the cycle after the push, where the scheduler
  // expects it.
  assign refresh_request = (refresh_owed > 4'(refresh_served));

  // The type is held on the DFI side from one grant to the next, which is
  // far longer than the toggle takes to cross.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      phyupd_toggle_q  <= 1'b0;
      phyupd_type_core <= '0;
    end else begin
      phyupd_toggle_q <= phyupd_toggle_sync;
      if (phyupd_toggle_sync != phyupd_toggle_q) begin
        phyupd_type_core <= phyupd_type_dfi;
      end
    end
  end

endmodule
