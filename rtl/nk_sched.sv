// Command scheduler
module nk_sched
  import nk_pkg::*;
#(
  parameter int TQ_DEPTH = 40,
  /* verilator lint_off UNUSEDPARAM */
  parameter int PC       = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // The slot is taken from the key, which holds the PROBE's tag burst.
  input  logic [TQ_DEPTH-1:0]               ready_cmd,
  input  logic [TQ_DEPTH-1:0]               ready_write,
  input  logic [TQ_DEPTH-1:0]               ready_merge,
  input  logic [TQ_DEPTH-1:0]               ready_probe,
  input  logic [TQ_DEPTH-1:0]               row_hold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TQ_DEPTH-1:0][SLOT_W-1:0]   ready_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TQ_DEPTH-1:0][KEY_W-1:0]    entry_key,
  input  logic [TQ_DEPTH-1:0][TQ_DEPTH-1:0] older,
  output logic                              pick_valid,
  output logic [IDX_W-1:0]                  pick_idx,

  input  logic                              hold,
  output logic                              idle,
  input  logic                              dfi_ready,
  input  logic                              refresh_request,

  output logic                              cmd_valid,
  input  logic                              cmd_ready,
  output dfi_cmd_t                          cmd,
  input  logic [6:0]                        read_credits,

  output logic                              wb_read_valid,
  input  logic                              wb_read_ready,
  output logic [IDX_W-1:0]                  wb_read_idx
);

  localparam int N = TQ_DEPTH;

  // oldest candidate: no other candidate is older
  function automatic logic [N-1:0] oldest(input logic [N-1:0] candidate);
    logic [N-1:0] pick;
    for (int i = 0; i < N; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          beaten = beaten | (candidate[j] & older[i][j]);
        end
      end
      pick[i] = candidate[i] && !beaten;
    end
    return pick;
  endfunction

  function automatic logic [IDX_W-1:0] encode(input logic [N-1:0] onehot);
    logic [IDX_W-1:0] idx;
    idx = '0;
    for (int k = 0; k < N; k++) begin
      if (onehot[k]) begin
        idx = idx | IDX_W'(k);
      end
    end
    return idx;
  endfunction

  // ---------------------------------------------------------------
  // bank table and per-entry state
  logic [15:0]             bank_open_q;
  logic [15:0][14:0]       bank_row_q;
  logic [N-1:0]            hit_q;
  logic [N-1:0]            open_q;
  logic [N-1:0]            hit_now;
  logic [N-1:0]            open_now;
  logic                    blocked_q;
  logic                    update_q;
  logic                    update_open_q;
  logic [3:0]              update_bank_q;
  logic [14:0]             update_row_q;

  typedef enum logic [1:0] {
    REFRESH_IDLE  = 2'd0,
    REFRESH_REF   = 2'd1,
    REFRESH_GUARD = 2'd2
  } refresh_state_t;

  refresh_state_t refresh_q;

  // reopening after REFab
  logic [15:0]             kept_open_q;
  logic                    reopen_first_q;
  logic [15:0]             reopen_rest_q;
  logic [3:0]              reopen_bank_q;
  logic [14:0]             reopen_row_q;
  logic                    any_miss_q;
  logic                    reopen_active;
  logic                    reopen_valid;
  logic                    reopen_fire;
  logic [3:0]              reopen_next;
  logic [3:0]              reopen_bank;

  // ---------------------------------------------------------------
  // per-entry bank match against the last ACT or PRE
  // Compare a copy of each entry's bank, taken from the key one cycle
  // earlier, so that the allocation's key bypass stays off the pick. A valid
  // entry holds the key that it showed in the cycle before, taken or not.
  logic [N-1:0][3:0] entry_bank_q;
  logic [N-1:0]      same_bank;
  logic [N-1:0]      same_row;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      entry_bank_q[i] <= key_bank(entry_key[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      same_bank[i] = entry_bank_q[i] == update_bank_q;
      same_row[i]  = key_row(entry_key[i]) == update_row_q;
    end
  end

  // ---------------------------------------------------------------
  // candidates
  logic         credit_probe_q;
  logic         credit_data_q;
  logic [N-1:0] changed;
  logic [N-1:0] base;
  logic [N-1:0] read_ok;
  logic [N-1:0] hit_candidate;
  logic [N-1:0] miss_candidate;
  logic [N-1:0] hit_pick;
  logic [N-1:0] miss_pick;
  logic [N-1:0] select;
  logic         any_hit;
  logic         any_miss;

  // Judge the read credits one cycle early and assume an RD is pushed in
  // between, because credits only fall by this scheduler's own pushes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_probe_q <= 1'b0;
      credit_data_q  <= 1'b0;
    end else begin
      credit_probe_q <= read_credits > 7'd1;
      credit_data_q  <= read_credits > 7'd9;
    end
  end

  // Skip every entry of a bank in the cycle after its ACT or PRE, while its
  // row-hit bits take the new state.
  assign changed        = update_q ? same_bank : '0;
  assign base           = ready_cmd & ~changed;
  assign read_ok        = (ready_probe & {N{credit_probe_q}}) | (~ready_probe & {N{credit_data_q}});
  assign hit_candidate  = base & hit_now & ((ready_write & {N{wb_read_ready}}) | (~ready_write & read_ok));
  assign miss_candidate = base & ~hit_now & (ready_write | read_ok) & ~(open_now & {N{blocked_q}});

  // Pick the oldest row hit and the oldest miss side by side, so that the
  // choice between them is the last step before the command.
  assign hit_pick  = oldest(hit_candidate);
  assign miss_pick = oldest(miss_candidate);
  assign any_hit   = |hit_candidate;
  assign any_miss  = |miss_candidate;
  assign select    = any_hit ? hit_pick : miss_pick;

  // ---------------------------------------------------------------
  // command
  logic              refresh_want;
  logic              normal;
  logic              refresh_valid;
  logic              fire;
  logic [KEY_W-1:0]  key;
  logic              write_pick;
  logic              open_pick;
  logic              probe_pick;
  logic              merge_pick;
  logic [IDX_W-1:0]  hit_idx;
  cmd_op_t           op;

  logic [KEY_W-1:0]  miss_key;

  always_comb begin
    key      = '0;
    miss_key = '0;
    for (int i = 0; i < N; i++) begin
      key      = key | (select[i] ? entry_key[i] : '0);
      miss_key = miss_key | (miss_pick[i] ? entry_key[i] : '0);
    end
  end

  assign write_pick = |(hit_pick & ready_write);
  assign probe_pick = |(hit_pick & ready_probe);
  assign merge_pick = |(hit_pick & ready_merge);
  assign open_pick  = |(miss_pick & open_now);
  assign hit_idx    = encode(hit_pick);

  // refresh: PREA, then REF, ahead of any other command
  assign refresh_want  = refresh_request && refresh_q == REFRESH_IDLE;
  assign refresh_valid = dfi_ready && ((refresh_want && !hold) || refresh_q == REFRESH_REF);
  assign reopen_active = reopen_first_q || (|reopen_rest_q);
  assign reopen_valid  = dfi_ready && !hold && refresh_q == REFRESH_IDLE && !refresh_request && reopen_active;
  assign normal        = dfi_ready && !hold && refresh_q == REFRESH_IDLE && !refresh_request && !reopen_active;

  always_comb begin
    if (refresh_q == REFRESH_REF) begin
      op = CMD_REF;
    end else if (refresh_want) begin
      op = CMD_PREA;
    end else if (reopen_active) begin
      op = CMD_ACT;
    end else if (any_hit) begin
      op = write_pick ? CMD_WR : CMD_RD;
    end else begin
      op = open_pick ? CMD_PRE : CMD_ACT;
    end
  end

  assign cmd_valid   = refresh_valid || reopen_valid || (normal && (any_hit || any_miss));
  assign fire        = cmd_valid && cmd_ready;
  assign reopen_fire = reopen_valid && cmd_ready;

  always_comb begin
    cmd           = '0;
    cmd.op        = op;
    cmd.tag.probe = probe_pick;
    cmd.tag.merge = merge_pick;
    cmd.tag.idx   = hit_idx;
    if (probe_pick) begin
      cmd.tag.slot = {key[1:0], key[6:2], PC == 0};
    end
    if (reopen_active) begin
      cmd.bank = reopen_bank;
      cmd.row  = reopen_row_q;
    end else if (!refresh_valid) begin
      cmd.bank = key_bank(key);
      cmd.row  = key_row(key);
      cmd.col  = key_col(key);
    end
  end

  assign pick_valid    = cmd_ready && normal && any_hit;
  assign pick_idx      = hit_idx;
  assign wb_read_valid = pick_valid && write_pick;
  assign wb_read_idx   = hit_idx;
  assign idle          = refresh_q != REFRESH_REF;

  // ---------------------------------------------------------------
  // bank table, written one cycle after the ACT or PRE
  // The update takes the oldest miss alone, to keep the hit-or-miss choice
  // off its registers. It is only used after an ACT or PRE.
  logic row_fire;
  logic all_close;

  assign row_fire  = fire && normal && !any_hit;
  assign all_close = !dfi_ready || (fire && refresh_valid);

  // A reopening ACT takes the same update path as a picked one. Picking is
  // stopped while the reopening runs, so the select can come from its state.
  always_ff @(posedge clk) begin
    if (reopen_active) begin
      update_open_q <= 1'b1;
      update_bank_q <= reopen_bank;
      update_row_q  <= reopen_row_q;
    end else begin
      update_open_q <= !open_pick;
      update_bank_q <= key_bank(miss_key);
      update_row_q  <= key_row(miss_key);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open_q <= '0;
    end else if (all_close) begin
      bank_open_q <= '0;
    end else if (update_q) begin
      bank_open_q[update_bank_q] <= update_open_q;
    end
  end

  always_ff @(posedge clk) begin
    if (update_q && update_open_q) begin
      bank_row_q[update_bank_q] <= update_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
    end else begin
      update_q <= row_fire || reopen_fire;
    end
  end

  // refresh sequence; one guard cycle lets the request fall after REF
  always_ff @(posedge clk) begin
    if (!rst_n || !dfi_ready) begin
      refresh_q <= REFRESH_IDLE;
    end else if (refresh_q == REFRESH_GUARD) begin
      refresh_q <= REFRESH_IDLE;
    end else if (fire && refresh_valid) begin
      refresh_q <= (refresh_q == REFRESH_REF) ? REFRESH_GUARD : REFRESH_REF;
    end
  end

  // ---------------------------------------------------------------
  // reopening after REFab
  // Keep the open banks as PREA goes out, an ACT still on its way to the
  // table included. The cycle after REF holds the oldest miss of the REF's
  // cycle in the update registers, when every entry is a miss. Open its bank
  // on its row first, then every kept bank whose row equals that row.
  logic [15:0] kept_open;
  logic [15:0] kept_same_row;
  logic [15:0] first_bank;

  always_comb begin
    kept_open = bank_open_q;
    if (update_q) begin
      kept_open[update_bank_q] = update_open_q;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      kept_same_row[b] = kept_open_q[b] && bank_row_q[b] == update_row_q;
    end
    first_bank = 16'd1 << update_bank_q;
  end

  always_comb begin
    reopen_next = '0;
    for (int b = 15; b >= 0; b--) begin
      if (reopen_rest_q[b]) begin
        reopen_next = 4'(b);
      end
    end
  end

  assign reopen_bank = reopen_first_q ? reopen_bank_q : reopen_next;

  always_ff @(posedge clk) begin
    any_miss_q <= any_miss;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !dfi_ready) begin
      kept_open_q <= '0;
    end else if (fire && refresh_valid && refresh_q == REFRESH_IDLE) begin
      kept_open_q <= kept_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !dfi_ready || (fire && refresh_valid)) begin
      reopen_first_q <= 1'b0;
      reopen_rest_q  <= '0;
    end else if (refresh_q == REFRESH_GUARD) begin
      reopen_first_q <= any_miss_q;
      reopen_rest_q  <= any_miss_q ? kept_same_row & ~first_bank : '0;
    end else if (reopen_fire) begin
      if (reopen_first_q) begin
        reopen_first_q <= 1'b0;
      end else begin
        reopen_rest_q[reopen_next] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_q == REFRESH_GUARD) begin
      reopen_bank_q <= update_bank_q;
      reopen_row_q  <= update_row_q;
    end
  end

  // ---------------------------------------------------------------
  // bank lookup of the new keys
  // Compare the row with every bank's row first and select by bank last,
  // because the key arrives late. Take an ACT or PRE that the table has not
  // stored yet from the update.
  function automatic logic [1:0] lookup(input logic [KEY_W-1:0] new_key);
    logic [3:0]  bank;
    logic [14:0] row;
    logic [15:0] row_hit;
    logic        open;
    logic        hit;
    bank = key_bank(new_key);
    row  = key_row(new_key);
    for (int b = 0; b < 16; b++) begin
      row_hit[b] = bank_open_q[b] && row == bank_row_q[b];
    end
    if (update_q && bank == update_bank_q) begin
      open = update_open_q;
      hit  = update_open_q && row == update_row_q;
    end else begin
      open = bank_open_q[bank];
      hit  = row_hit[bank];
    end
    return {open, hit};
  endfunction

  // The queue marks the two entries offered to its allocations on the
  // diagonal of the age matrix, alloc_b's also by the merge flag. Only their
  // keys are looked up in the table, in every cycle whether taken or not.
  // Every other entry keeps its bits and follows the ACT and PRE.
  logic [N-1:0]     new_entry;
  logic [N-1:0]     new_a;
  logic [N-1:0]     new_b;
  logic [KEY_W-1:0] new_key_a;
  logic [KEY_W-1:0] new_key_b;
  logic             new_open_a;
  logic             new_open_b;
  logic             new_hit_a;
  logic             new_hit_b;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      new_entry[i] = older[i][i];
    end
  end

  assign new_a = new_entry & ~ready_merge;
  assign new_b = new_entry & ready_merge;

  always_comb begin
    new_key_a = '0;
    new_key_b = '0;
    for (int i = 0; i < N; i++) begin
      new_key_a = new_key_a | (new_a[i] ? entry_key[i] : '0);
      new_key_b = new_key_b | (new_b[i] ? entry_key[i] : '0);
    end
  end

  assign {new_open_a, new_hit_a} = lookup(new_key_a);
  assign {new_open_b, new_hit_b} = lookup(new_key_b);

  // ---------------------------------------------------------------
  // row-hit state for the next cycle
  // Hold back every PRE while a ready entry hits an open row but cannot be
  // picked for want of a read credit or write-buffer room, so that no PRE
  // closes the row it waits for. A merge between its RD and its WR holds its
  // row in the same way, or a stream to another row of the bank would close
  // it and the WR would wait for the next REFab. One flag for all banks is
  // far smaller than a flag per bank and only delays a PRE while such a hit
  // or merge waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_q <= 1'b0;
    end else begin
      blocked_q <= |((ready_cmd | row_hold) & hit_now);
    end
  end

  // The lookup of a new key goes into one register, and the entry takes it
  // from there one cycle later, which keeps the fan-out to every entry off
  // the late key. The entry is still eligible in the cycle after its offer.
  logic [N-1:0] new_a_q;
  logic [N-1:0] new_b_q;
  logic         new_open_a_q;
  logic         new_open_b_q;
  logic         new_hit_a_q;
  logic         new_hit_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n || all_close) begin
      new_a_q <= '0;
      new_b_q <= '0;
    end else begin
      new_a_q <= new_a;
      new_b_q <= new_b;
    end
  end

  always_ff @(posedge clk) begin
    new_open_a_q <= new_open_a;
    new_open_b_q <= new_open_b;
    new_hit_a_q  <= new_hit_a;
    new_hit_b_q  <= new_hit_b;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (new_a_q[i]) begin
        hit_now[i]  = new_hit_a_q;
        open_now[i] = new_open_a_q;
      end else if (new_b_q[i]) begin
        hit_now[i]  = new_hit_b_q;
        open_now[i] = new_open_b_q;
      end else begin
        hit_now[i]  = hit_q[i];
        open_now[i] = open_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || all_close) begin
      hit_q  <= '0;
      open_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (update_q && same_bank[i]) begin
          hit_q[i]  <= update_open_q && same_row[i];
          open_q[i] <= update_open_q;
        end else begin
          hit_q[i]  <= hit_now[i];
          open_q[i] <= open_now[i];
        end
      end
    end
  end

endmodule
