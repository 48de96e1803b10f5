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

  input  logic [TQ_DEPTH-1:0]               ready_cmd,
  input  logic [TQ_DEPTH-1:0]               ready_write,
  input  logic [TQ_DEPTH-1:0]               ready_merge,
  input  logic [TQ_DEPTH-1:0]               ready_probe,
  input  logic [TQ_DEPTH-1:0][SLOT_W-1:0]   ready_slot,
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
  function automatic logic [N-1:0] oldest(input logic [N-1:0] candidate,
                                          input logic [N-1:0][N-1:0] age);
    logic [N-1:0] pick;
    for (int i = 0; i < N; i++) begin
      pick[i] = candidate[i] && !(|(candidate & age[i]));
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
  // bank table and per-entry state, one cycle old
  logic [15:0]             bank_open_q;
  logic [15:0][14:0]       bank_row_q;
  logic [N-1:0]            hit_q;
  logic [N-1:0]            open_q;
  logic [N-1:0]            blocked_q;
  logic [N-1:0][3:0]       bank_q;
  logic                    changed_all_q;
  logic                    update_q;
  logic                    update_open_q;
  logic [3:0]              update_bank_q;
  logic [14:0]             update_row_q;
  logic                    applied_q;
  logic [3:0]              applied_bank_q;

  typedef enum logic [1:0] {
    REFRESH_IDLE  = 2'd0,
    REFRESH_REF   = 2'd1,
    REFRESH_GUARD = 2'd2
  } refresh_state_t;

  refresh_state_t refresh_q;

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

  // Skip every entry of a bank from its ACT or PRE until the row-hit bits
  // show the new state: the table is written one cycle after the command and
  // the bits one cycle after the table.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      changed[i] = changed_all_q
                || (update_q && bank_q[i] == update_bank_q)
                || (applied_q && bank_q[i] == applied_bank_q);
    end
  end

  assign base           = ready_cmd & ~changed;
  assign read_ok        = (ready_probe & {N{credit_probe_q}}) | (~ready_probe & {N{credit_data_q}});
  assign hit_candidate  = base & hit_q & ((ready_write & {N{wb_read_ready}}) | (~ready_write & read_ok));
  assign miss_candidate = base & ~hit_q & (ready_write | read_ok) & ~(open_q & blocked_q);

  assign hit_pick  = oldest(hit_candidate, older);
  assign miss_pick = oldest(miss_candidate, older);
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
  logic [SLOT_W-1:0] slot_pick;
  logic [IDX_W-1:0]  hit_idx;
  cmd_op_t           op;

  always_comb begin
    key       = '0;
    slot_pick = '0;
    for (int i = 0; i < N; i++) begin
      key       = key | (select[i] ? entry_key[i] : '0);
      slot_pick = slot_pick | (hit_pick[i] ? ready_slot[i] : '0);
    end
  end

  assign write_pick = |(hit_pick & ready_write);
  assign probe_pick = |(hit_pick & ready_probe);
  assign merge_pick = |(hit_pick & ready_merge);
  assign open_pick  = |(miss_pick & open_q);
  assign hit_idx    = encode(hit_pick);

  // refresh: PREA, then REF, ahead of any other command
  assign refresh_want  = refresh_request && refresh_q == REFRESH_IDLE;
  assign refresh_valid = dfi_ready && ((refresh_want && !hold) || refresh_q == REFRESH_REF);
  assign normal        = dfi_ready && !hold && refresh_q == REFRESH_IDLE && !refresh_request;

  always_comb begin
    if (refresh_q == REFRESH_REF) begin
      op = CMD_REF;
    end else if (refresh_want) begin
      op = CMD_PREA;
    end else if (any_hit) begin
      op = write_pick ? CMD_WR : CMD_RD;
    end else begin
      op = open_pick ? CMD_PRE : CMD_ACT;
    end
  end

  assign cmd_valid = refresh_valid || (normal && (any_hit || any_miss));
  assign fire      = cmd_valid && cmd_ready;

  always_comb begin
    cmd           = '0;
    cmd.op        = op;
    cmd.tag.probe = probe_pick;
    cmd.tag.merge = merge_pick;
    cmd.tag.slot  = slot_pick;
    cmd.tag.idx   = hit_idx;
    if (!refresh_valid) begin
      cmd.bank = key_bank(key);
      cmd.row  = key_row(key);
      cmd.col  = key_col(key);
    end
  end

  assign pick_valid    = fire && normal && any_hit;
  assign pick_idx      = hit_idx;
  assign wb_read_valid = pick_valid && write_pick;
  assign wb_read_idx   = hit_idx;
  assign idle          = refresh_q != REFRESH_REF;

  // ---------------------------------------------------------------
  // bank table, written one cycle after the ACT or PRE
  logic row_fire;
  logic all_close;

  assign row_fire  = fire && normal && !any_hit;
  assign all_close = !dfi_ready || (fire && refresh_valid);

  always_ff @(posedge clk) begin
    update_open_q <= !open_pick;
    update_bank_q <= key_bank(key);
    update_row_q  <= key_row(key);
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
      changed_all_q  <= 1'b1;
      update_q       <= 1'b0;
      applied_q      <= 1'b0;
      applied_bank_q <= '0;
    end else begin
      changed_all_q  <= all_close;
      update_q       <= row_fire;
      applied_q      <= update_q;
      applied_bank_q <= update_bank_q;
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
  // row-hit state for the next cycle
  logic [N-1:0][3:0] bank_next;
  logic [15:0]       bank_has_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      bank_next[i] = key_bank(entry_key[i]);
    end
  end

  // find banks with a waiting row hit, so that no PRE closes them
  always_comb begin
    bank_has_hit = '0;
    for (int i = 0; i < N; i++) begin
      if (ready_cmd[i] && hit_q[i]) begin
        bank_has_hit[bank_q[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      bank_q[i]    <= bank_next[i];
      open_q[i]    <= bank_open_q[bank_next[i]];
      hit_q[i]     <= bank_open_q[bank_next[i]] && bank_row_q[bank_next[i]] == key_row(entry_key[i]);
      blocked_q[i] <= bank_has_hit[bank_next[i]];
    end
  end

endmodule
