// Transaction queue
module nk_queue
  import nk_pkg::*;
#(
  parameter int TQ_DEPTH = 40,
  parameter int PC       = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // The slot of both allocations and everything of alloc_b but the key are
  // unused, because alloc_b only ever carries a PROBE and alloc_a never does.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              alloc_a_valid,
  input  alloc_t                            alloc_a,
  input  payload_t                          alloc_payload,
  input  logic                              alloc_b_valid,
  input  alloc_t                            alloc_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [IDX_W-1:0]                  free_idx_a,
  output logic [IDX_W-1:0]                  free_idx_b,
  output logic [6:0]                        free_count,

  input  logic                              resolve_valid,
  input  logic [IDX_W-1:0]                  resolve_idx,
  input  outcome_t                          resolve_outcome,
  input  logic [TAG_W-1:0]                  resolve_victim_tag,

  output logic [TQ_DEPTH-1:0]               ready_cmd,
  output logic [TQ_DEPTH-1:0]               ready_write,
  output logic [TQ_DEPTH-1:0]               ready_merge,
  output logic [TQ_DEPTH-1:0]               ready_probe,
  output logic [TQ_DEPTH-1:0]               row_hold,
  output logic [TQ_DEPTH-1:0][SLOT_W-1:0]   ready_slot,
  output logic [TQ_DEPTH-1:0][KEY_W-1:0]    entry_key,
  output logic [TQ_DEPTH-1:0][TQ_DEPTH-1:0] older,
  input  logic                              pick_valid,
  input  logic [IDX_W-1:0]                  pick_idx,

  input  logic                              land_done_valid,
  input  logic [IDX_W-1:0]                  land_done_idx,
  input  logic                              probe_done_valid,
  input  logic [IDX_W-1:0]                  probe_done_idx,
  input  logic                              wr_done_valid,
  input  logic [IDX_W-1:0]                  wr_done_idx,
  input  logic                              lost_valid,
  input  logic [IDX_W-1:0]                  lost_idx,

  input  logic                              axi_issue_valid,
  input  logic [IDX_W-1:0]                  axi_issue_idx,
  input  logic                              axi_issue_write,
  input  logic                              axi_wsent_valid,
  input  logic [IDX_W-1:0]                  axi_wsent_idx,
  input  logic                              axi_b_valid,
  input  logic [IDX_W-1:0]                  axi_b_idx,
  input  logic [1:0]                        axi_b_resp,
  input  logic                              axi_r_valid,
  input  logic [IDX_W-1:0]                  axi_r_idx,
  input  logic [1:0]                        axi_r_resp,
  input  logic                              rsp_sent_valid,
  input  logic [IDX_W-1:0]                  rsp_sent_idx,

  output logic [TQ_DEPTH-1:0]               rsp_pending,
  output logic [TQ_DEPTH-1:0]               rsp_has_data,
  output logic [TQ_DEPTH-1:0][1:0]          rsp_status,
  output logic [TQ_DEPTH-1:0]               evict_pending,
  output logic [TQ_DEPTH-1:0]               axi_read_pending,
  output logic [TQ_DEPTH-1:0]               axi_write_pending,
  output logic [TQ_DEPTH-1:0][TAG_W-1:0]    entry_victim_tag,

  input  logic                              payload_rsp_request,
  input  logic [IDX_W-1:0]                  payload_rsp_idx,
  output logic                              payload_rsp_grant,
  input  logic                              payload_axi_request,
  input  logic [IDX_W-1:0]                  payload_axi_idx,
  output logic                              payload_axi_grant,
  output payload_t                          payload_rdata
);

  localparam int N        = TQ_DEPTH;
  localparam int TRIANGLE = N * (N - 1) / 2;

  // one-hot of an event index
  function automatic logic [N-1:0] decode(input logic valid, input logic [IDX_W-1:0] idx);
    logic [N-1:0] hit;
    for (int k = 0; k < N; k++) begin
      hit[k] = valid && (idx == IDX_W'(k));
    end
    return hit;
  endfunction

  // set where any bit below is set, with a log-depth prefix OR
  function automatic logic [N-1:0] any_below(input logic [N-1:0] vector);
    logic [N-1:0] below;
    below = vector << 1;
    for (int span = 1; span < N; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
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

  function automatic logic [6:0] count_ones(input logic [N-1:0] vector);
    logic [6:0] sum [64];
    for (int k = 0; k < 64; k++) begin
      sum[k] = (k < N) ? 7'(vector[k % N]) : 7'd0;
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int k = 0; k < 64; k = k + 2 * span) begin
        sum[k] = sum[k] + sum[k + span];
      end
    end
    return sum[0];
  endfunction

  // ---------------------------------------------------------------
  // entry fields, written only at allocation or resolution
  logic [N-1:0][2:0]         kind_q;
  logic [N-1:0]              mask_full_q;
  logic [N-1:0]              allocate_q;
  logic [N-1:0]              write_q;
  logic [N-1:0][KEY_W-1:0]   key_q;
  logic [N-1:0][IDX_W-1:0]   pred_q;
  logic [N-1:0][1:0]         outcome_q;
  logic [N-1:0][TAG_W-1:0]   victim_tag_q;

  // entry state
  logic [N-1:0]              valid_q;
  logic [N-1:0]              resolved_q;
  logic [N-1:0]              need_read_q;
  logic [N-1:0]              need_write_q;
  logic [N-1:0]              read_flight_q;
  logic [N-1:0]              write_flight_q;
  logic [N-1:0]              read_picked_q;
  logic [N-1:0]              write_picked_q;
  logic [N-1:0]              landed_q;
  logic [N-1:0]              send_q;
  logic [N-1:0]              evict_wsent_q;
  logic [N-1:0]              send_b_q;
  logic [N-1:0]              axi_read_q;
  logic [N-1:0]              axi_read_wait_q;
  logic [N-1:0]              rsp_q;
  logic [N-1:0][1:0]         rsp_status_q;
  logic [N-1:0]              column_live_q;
  logic [N-1:0]              tail_q;
  logic [N-1:0]              waiting_q;
  logic [TRIANGLE-1:0]       age_q;

  logic [N-1:0]              free_a_q;
  logic [N-1:0]              free_b_q;
  logic [N-1:0]              offer_a_q;
  logic [N-1:0]              offer_b_q;
  logic [IDX_W-1:0]          free_idx_a_q;
  logic [IDX_W-1:0]          free_idx_b_q;
  logic [6:0]                free_count_q;

  // next state
  logic [N-1:0]              valid_d;
  logic [N-1:0]              resolved_d;
  logic [N-1:0]              need_read_d;
  logic [N-1:0]              need_write_d;
  logic [N-1:0]              read_flight_d;
  logic [N-1:0]              write_flight_d;
  logic [N-1:0]              read_picked_d;
  logic [N-1:0]              write_picked_d;
  logic [N-1:0]              landed_d;
  logic [N-1:0]              send_d;
  logic [N-1:0]              evict_wsent_d;
  logic [N-1:0]              send_b_d;
  logic [N-1:0]              axi_read_d;
  logic [N-1:0]              axi_read_wait_d;
  logic [N-1:0]              rsp_d;
  logic [N-1:0][1:0]         rsp_status_d;
  logic [N-1:0]              column_live_d;
  logic [N-1:0]              tail_d;
  logic [N-1:0]              waiting_d;
  logic [TRIANGLE-1:0]       age_d;

  // ---------------------------------------------------------------
  // events
  logic [N-1:0] alloc_a_hit;
  logic [N-1:0] alloc_b_hit;
  logic [N-1:0] resolve_hit;
  logic [N-1:0] pick_hit;
  logic [N-1:0] land_hit;
  logic [N-1:0] probe_hit;
  logic [N-1:0] wr_done_hit;
  logic [N-1:0] lost_hit;
  logic [N-1:0] issue_hit;
  logic [N-1:0] wsent_hit;
  logic [N-1:0] b_hit;
  logic [N-1:0] r_hit;
  logic [N-1:0] rsp_sent_hit;

  assign alloc_a_hit  = alloc_a_valid ? free_a_q : '0;
  assign alloc_b_hit  = alloc_b_valid ? free_b_q : '0;
  assign resolve_hit  = decode(resolve_valid, resolve_idx);
  assign pick_hit     = decode(pick_valid, pick_idx);
  assign land_hit     = decode(land_done_valid, land_done_idx);
  assign probe_hit    = decode(probe_done_valid, probe_done_idx);
  assign wr_done_hit  = decode(wr_done_valid, wr_done_idx);
  assign lost_hit     = decode(lost_valid, lost_idx);
  assign issue_hit    = decode(axi_issue_valid, axi_issue_idx);
  assign wsent_hit    = decode(axi_wsent_valid, axi_wsent_idx);
  assign b_hit        = decode(axi_b_valid, axi_b_idx);
  assign r_hit        = decode(axi_r_valid, axi_r_idx);
  assign rsp_sent_hit = decode(rsp_sent_valid, rsp_sent_idx);

  // ---------------------------------------------------------------
  // work planned at allocation
  logic alloc_a_read;
  logic alloc_a_write;
  logic alloc_a_uncached;
  logic alloc_a_tag_wb;
  logic alloc_a_resolved;
  logic alloc_a_full_hit;
  logic alloc_a_merge;
  logic alloc_a_fill_write;
  logic alloc_a_need_read;
  logic alloc_a_need_write;
  logic alloc_a_axi_read;
  logic alloc_a_axi_write;

  assign alloc_a_read       = alloc_a.kind == KIND_READ;
  assign alloc_a_write      = alloc_a.kind == KIND_WRITE;
  assign alloc_a_uncached   = alloc_a.kind == KIND_UNCACHED;
  assign alloc_a_tag_wb     = alloc_a.kind == KIND_TAG_WB;
  assign alloc_a_resolved   = alloc_a.resolved || !(alloc_a_read || alloc_a_write);
  assign alloc_a_full_hit   = alloc_a.outcome == OUT_HIT && alloc_a.mask_full;
  assign alloc_a_merge      = alloc_a.outcome == OUT_HIT && !alloc_a.mask_full;
  assign alloc_a_fill_write = alloc_a.outcome == OUT_MISS_CLEAN && alloc_a.mask_full && alloc_a.allocate;

  assign alloc_a_need_read  = alloc_a_read || (alloc_a_write && alloc_a.resolved && alloc_a_merge);
  assign alloc_a_need_write = alloc_a_tag_wb
                           || (alloc_a_write && alloc_a.resolved && (alloc_a_full_hit || alloc_a_fill_write));
  assign alloc_a_axi_read   = alloc_a_uncached && !alloc_a.write;
  assign alloc_a_axi_write  = (alloc_a_uncached && alloc_a.write)
                           || (alloc_a_write && alloc_a.resolved && !alloc_a_full_hit && !alloc_a_merge
                               && !alloc_a_fill_write);

  // ---------------------------------------------------------------
  // hazard compare of the new entries
  // Columns clear in allocation order within one key, because an entry needs
  // an empty row before any of its work. Each entry therefore waits only for
  // the youngest older entry of its key (the tail) that still holds its column.
  logic [N-1:0]       clear;
  logic [N-1:0]       live_columns;
  logic [N-1:0]       match_a;
  logic [N-1:0]       match_b;
  logic [N-1:0]       tag_row;
  logic [N-1:0]       pred_a;
  logic [N-1:0]       pred_b;
  logic               same_key_ab;
  logic               wait_a;
  logic               wait_b;
  logic [IDX_W-1:0]   pred_a_idx;
  logic [IDX_W-1:0]   pred_b_idx;
  logic [N-1:0]       read_open;

  // A RD lost to a DFI reset is issued again behind any younger WR to its
  // location that completed, and would then return the younger data. An
  // entry that does not begin with its own RD therefore also waits for the
  // tail's RD data to land.
  assign read_open = need_read_q | read_flight_q;

  // A PROBE's key is a tag burst location, whose row bits [14:11] are all ones.
  always_comb begin
    for (int j = 0; j < N; j++) begin
      tag_row[j] = &key_q[j][23:20];
      match_a[j] = key_q[j] == alloc_a.key;
      match_b[j] = tag_row[j] && key_q[j][19:0] == alloc_b.key[19:0];
    end
  end

  // A column cleared by this cycle's pick is still counted for a new entry.
  // The waiter sees it clear one cycle later, which keeps the late pick index
  // away from the allocation path without delaying any entry.
  assign same_key_ab  = alloc_a_valid && alloc_a.key == alloc_b.key;
  assign live_columns = column_live_q & ~clear;
  assign pred_a       = match_a & (live_columns | (alloc_a_read ? '0 : read_open)) & tail_q;
  assign pred_b       = match_b & live_columns & tail_q;
  assign wait_a       = |pred_a;
  assign wait_b       = same_key_ab || (|pred_b);
  assign pred_a_idx   = encode(pred_a);
  assign pred_b_idx   = same_key_ab ? free_idx_a_q : encode(pred_b);

  // Release a waiter from the stored column state, so that the column clear
  // logic stays off the wide select by predecessor index. The waiter then
  // sees a clear one cycle later.
  logic [(1 << IDX_W)-1:0] live_lookup;
  logic [(1 << IDX_W)-1:0] read_open_lookup;

  assign live_lookup      = {{((1 << IDX_W) - N){1'b0}}, column_live_q};
  assign read_open_lookup = {{((1 << IDX_W) - N){1'b0}}, read_open};

  // ---------------------------------------------------------------
  // per-entry work
  logic [N-1:0] done;
  logic [N-1:0] keep;
  logic [N-1:0] evict_b;
  logic [N-1:0] written;
  logic [N-1:0] updated;

  assign keep    = valid_q & ~done;
  assign written = alloc_a_hit | alloc_b_hit;
  assign updated = alloc_a_hit | resolve_hit;

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic       is_read;
    logic       is_write;
    logic       is_probe;
    logic       is_tag_wb;
    logic       resolved_now;
    logic [1:0] outcome_now;
    logic       hit_now;
    logic       evict_now;
    logic       post_land;
    logic       start_rsp;
    logic       start_evict;
    logic       start_axi_read;
    logic       write_resolve;
    logic       write_full_hit;
    logic       write_merge;
    logic       write_fill;
    logic       issue_read;
    logic       issue_write;
    logic       fill_go;
    logic       pick_read;
    logic       pick_write;
    logic       lost_read;
    logic       lost_write;
    logic       fill_write;
    logic       rsp_after_write;
    logic       rsp_after_b;
    logic       rsp_after_r;
    logic       rsp_set;
    logic       pick_clears;
    logic       level_clears;
    logic       busy;
    logic       entry_clk;
    logic       result_clk;
    logic [2:0]         kind_r;
    logic               mask_full_r;
    logic               allocate_r;
    logic               write_r;
    logic [KEY_W-1:0]   key_r;
    logic [IDX_W-1:0]   pred_r;
    logic [1:0]         outcome_r;
    logic [TAG_W-1:0]   victim_tag_r;

    assign is_read   = kind_q[i] == KIND_READ;
    assign is_write  = kind_q[i] == KIND_WRITE;
    assign is_probe  = kind_q[i] == KIND_PROBE;
    assign is_tag_wb = kind_q[i] == KIND_TAG_WB;

    // resolution
    assign resolved_now = resolved_q[i] || resolve_hit[i];
    assign outcome_now  = resolve_hit[i] ? resolve_outcome : outcome_q[i];
    assign hit_now      = outcome_now == OUT_HIT;
    assign evict_now    = outcome_now == OUT_MISS_DIRTY && allocate_q[i];

    // start the read's next step once it has landed and is resolved
    assign post_land      = is_read && ((land_hit[i] && resolved_now) || (landed_q[i] && resolve_hit[i]));
    assign start_rsp      = post_land && hit_now;
    assign start_evict    = post_land && evict_now;
    assign start_axi_read = post_land && !hit_now && !evict_now;

    // plan a write at its resolution
    assign write_resolve  = is_write && resolve_hit[i];
    assign write_full_hit = hit_now && mask_full_q[i];
    assign write_merge    = hit_now && !mask_full_q[i];
    assign write_fill     = outcome_now == OUT_MISS_CLEAN && mask_full_q[i] && allocate_q[i];

    // AXI4 steps
    assign issue_read  = issue_hit[i] && !axi_issue_write;
    assign issue_write = issue_hit[i] && axi_issue_write;
    assign fill_go     = is_read && wsent_hit[i] && (evict_wsent_q[i] || (send_q[i] && issue_write));

    // A READ's AXI4 write is its eviction, any other kind's is its own data.
    assign send_d[i]          = (send_q[i] || start_evict
                                 || (write_resolve && !write_full_hit && !write_merge && !write_fill))
                              && !issue_write;
    assign evict_wsent_d[i]   = (evict_wsent_q[i] || (is_read && send_q[i] && issue_write)) && !wsent_hit[i];
    assign send_b_d[i]        = (send_b_q[i] || (send_q[i] && issue_write)) && !b_hit[i];
    assign axi_read_d[i]      = (axi_read_q[i] || start_axi_read || fill_go) && !issue_read;
    assign axi_read_wait_d[i] = (axi_read_wait_q[i] || (axi_read_q[i] && issue_read)) && !r_hit[i];
    assign evict_b[i]         = is_read && send_b_q[i];

    // HBM steps
    assign pick_read  = pick_hit[i] && need_read_q[i];
    assign pick_write = pick_hit[i] && need_write_q[i];
    assign lost_read  = lost_hit[i] && read_flight_q[i];
    assign lost_write = lost_hit[i] && write_flight_q[i];
    assign fill_write = is_read && r_hit[i] && allocate_q[i] && outcome_q[i] != OUT_HIT;

    assign need_read_d[i]    = (need_read_q[i] && !pick_hit[i]) || lost_read || (write_resolve && write_merge);
    assign need_write_d[i]   = (need_write_q[i] && !pick_hit[i]) || lost_write || fill_write
                             || (is_write && land_hit[i])
                             || (write_resolve && (write_full_hit || write_fill));
    assign read_flight_d[i]  = (read_flight_q[i] || pick_read) && !land_hit[i] && !probe_hit[i] && !lost_hit[i];
    assign write_flight_d[i] = (write_flight_q[i] || pick_write) && !wr_done_hit[i] && !lost_hit[i];
    assign read_picked_d[i]  = read_picked_q[i] || pick_read;
    assign write_picked_d[i] = write_picked_q[i] || pick_write;
    assign landed_d[i]       = is_read && (landed_q[i] || land_hit[i]) && !resolved_now;

    // L2 response
    assign rsp_after_write = is_write && wr_done_hit[i];
    assign rsp_after_b     = !is_read && b_hit[i];
    assign rsp_after_r     = r_hit[i];
    assign rsp_set         = start_rsp || rsp_after_write || rsp_after_b || rsp_after_r;

    assign rsp_d[i] = (rsp_q[i] || rsp_set) && !rsp_sent_hit[i];

    always_comb begin
      rsp_status_d[i] = rsp_status_q[i];
      if (rsp_after_b) begin
        rsp_status_d[i] = axi_b_resp;
      end else if (rsp_after_r) begin
        rsp_status_d[i] = axi_r_resp;
      end else if (rsp_set) begin
        rsp_status_d[i] = 2'b00;
      end
    end

    // hazard column clear: at the pick of the last command, or later by level
    assign pick_clears  = column_live_q[i]
                        && ((need_read_q[i] && (is_probe || (is_read && resolved_q[i] && outcome_q[i] == OUT_HIT)))
                            || (need_write_q[i] && !evict_b[i]));
    assign level_clears = column_live_q[i]
                        && ((is_read && resolved_q[i] && outcome_q[i] == OUT_HIT && read_picked_q[i])
                            || (is_read && resolved_q[i] && outcome_q[i] != OUT_HIT && allocate_q[i]
                                && write_picked_q[i] && !evict_b[i])
                            || ((is_write || is_tag_wb) && write_picked_q[i])
                            || (is_probe && read_picked_q[i])
                            || done[i]);
    assign clear[i]     = level_clears;

    // free when every step is done
    assign busy    = need_read_q[i] || need_write_q[i] || read_flight_q[i] || write_flight_q[i] || landed_q[i]
                   || send_q[i] || evict_wsent_q[i] || send_b_q[i] || axi_read_q[i] || axi_read_wait_q[i]
                   || rsp_q[i];
    assign done[i] = valid_q[i] && resolved_q[i] && !busy;

    assign valid_d[i]    = written[i] || keep[i];
    assign resolved_d[i] = alloc_a_hit[i] ? alloc_a_resolved : (alloc_b_hit[i] || resolved_now);

    // hazard column, tail and wait
    assign column_live_d[i] = written[i] || (column_live_q[i] && !clear[i] && !(pick_hit[i] && pick_clears));

    always_comb begin
      if (alloc_a_hit[i]) begin
        tail_d[i]    = !(alloc_b_valid && same_key_ab);
        waiting_d[i] = wait_a;
      end else if (alloc_b_hit[i]) begin
        tail_d[i]    = 1'b1;
        waiting_d[i] = wait_b;
      end else begin
        tail_d[i]    = tail_q[i] && !(alloc_a_valid && match_a[i]) && !(alloc_b_valid && match_b[i]);
        waiting_d[i] = keep[i] && waiting_q[i]
                       && (live_lookup[pred_q[i]] || (!is_read && !is_probe && read_open_lookup[pred_q[i]]));
      end
    end

    // fields written at allocation
    nk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_r      <= free_b_q[i] ? KIND_PROBE : alloc_a.kind;
      mask_full_r <= alloc_a.mask_full;
      allocate_r  <= alloc_a.allocate;
      write_r     <= alloc_a.write;
      key_r       <= entry_key[i];
      pred_r      <= free_b_q[i] ? pred_b_idx : pred_a_idx;
    end

    assign kind_q[i]      = kind_r;
    assign mask_full_q[i] = mask_full_r;
    assign allocate_q[i]  = allocate_r;
    assign write_q[i]     = write_r;
    assign key_q[i]       = key_r;
    assign pred_q[i]      = pred_r;

    // fields written at allocation or resolution
    nk_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (updated[i]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      outcome_r    <= free_a_q[i] ? alloc_a.outcome : resolve_outcome;
      victim_tag_r <= free_a_q[i] ? alloc_a.victim_tag : resolve_victim_tag;
    end

    assign outcome_q[i]    = outcome_r;
    assign victim_tag_q[i] = victim_tag_r;

    // The key runs one cycle ahead at allocation, so that the scheduler's
    // row-hit state of a new entry is ready in the first cycle it may be
    // picked. A free entry shows the key offered to it.
    always_comb begin
      if (free_a_q[i]) begin
        entry_key[i] = alloc_a.key;
      end else if (free_b_q[i]) begin
        entry_key[i] = alloc_b.key;
      end else begin
        entry_key[i] = key_q[i];
      end
    end

    // age triangle: bit (i, j) with j < i is set when i was offered after j
    // The offered entries are rewritten every cycle, taken or not, and the
    // lower free index always goes to alloc_a, so a row written in the same
    // cycle as a lower column belongs to alloc_b, the younger one. The order
    // holds between valid entries only, which is all the scheduler compares.
    for (genvar j = 0; j < N; j++) begin : g_age
      if (j < i) begin : g_lower
        localparam int P = i * (i - 1) / 2 + j;

        assign age_d[P]    = free_a_q[i] || free_b_q[i] || (age_q[P] && !free_a_q[j] && !free_b_q[j]);
        assign older[i][j] = age_q[P];
      end else if (j > i) begin : g_upper
        localparam int P = j * (j - 1) / 2 + i;

        assign older[i][j] = !age_q[P];
      end else begin : g_diagonal
        // The diagonal carries no age. It marks the two entries offered to
        // the allocations, for the scheduler's bank lookup of their keys,
        // from copies of the free one-hots that drive nothing else.
        assign older[i][j] = offer_a_q[i] || offer_b_q[i];
      end
    end
  end

  // ---------------------------------------------------------------
  // replay list after a DFI reset
  // The list is kept in issue order with its head in place 0. Every RD and
  // WR in flight at a later reset was issued from the head after the
  // earlier reset, so the commands that this reset reports lost go ahead of
  // those still waiting. Each report is inserted behind the ones before it
  // in the same reset, and a pick starts the next reset's insertion at the
  // head again. Picks need a running link and reports come only while it is
  // down, so no pick falls into a reset's reports.
  logic [N-1:0][IDX_W-1:0] replay_q;
  logic [6:0]              replay_count_q;
  logic [N-1:0]            replay_after_q;
  logic [N-1:0]            replay_head_q;
  logic                    replay_empty_q;
  logic                    replay_picked_q;
  logic [6:0]              replay_count_d;
  logic [N-1:0]            replay_after_d;
  logic                    replay_kept;
  logic [IDX_W-1:0]        replay_first;
  logic [N-1:0]            replay_next;
  logic [N-1:0]            replay_head_d;
  logic                    replay_push;
  logic                    replay_pop;
  logic [N-1:0]            in_flight;
  logic [N-1:0]            replay_insert;
  logic [N-1:0]            replay_write;

  assign in_flight   = read_flight_q | write_flight_q;
  assign replay_push = |(lost_hit & in_flight);
  // Pop the head one cycle after its pick. Nothing else is ready meanwhile,
  // because the head has just lost its need flag, and the late pick stays
  // off the list.
  assign replay_pop  = replay_picked_q && !replay_empty_q;

  // count from the registers, then select
  logic [6:0] replay_count_up;
  logic [6:0] replay_count_down;

  assign replay_count_up   = replay_count_q + 7'd1;
  assign replay_count_down = replay_count_q - 7'd1;

  always_comb begin
    if (replay_push && !replay_pop) begin
      replay_count_d = replay_count_up;
    end else if (replay_pop && !replay_push) begin
      replay_count_d = replay_count_down;
    end else begin
      replay_count_d = replay_count_q;
    end
  end

  // mark the places from the insertion point on
  always_comb begin
    if (pick_valid) begin
      replay_after_d = '1;
    end else if (replay_push) begin
      replay_after_d = replay_after_q << 1;
    end else begin
      replay_after_d = replay_after_q;
    end
  end

  assign replay_insert = replay_after_q & ~(replay_after_q << 1);
  assign replay_write  = {N{replay_pop}} | (replay_push ? replay_after_q : '0);

  // Bypass a push into place 0. The late push only meets the last select, so
  // the head is decoded from the stored index and taken from the lost
  // event's own one-hot.
  assign replay_kept   = replay_count_q > 7'd1 || (replay_count_q == 7'd1 && !replay_pop);
  assign replay_first  = replay_pop ? replay_q[1] : replay_q[0];
  assign replay_next   = replay_kept ? decode(1'b1, replay_first) : '0;
  assign replay_head_d = (replay_push && replay_after_q[0]) ? lost_hit : replay_next;

  for (genvar k = 0; k < N; k++) begin : g_replay
    logic             replay_clk;
    logic [IDX_W-1:0] replay_r;
    logic [IDX_W-1:0] replay_up;
    logic [IDX_W-1:0] replay_down;
    logic [IDX_W-1:0] replay_d;

    nk_clock_gate u_replay_gate (
      .clk         (clk),
      .enable      (replay_write[k]),
      .test_enable (scan_en),
      .gated_clk   (replay_clk)
    );

    // neighbours for an insertion and for a pop
    if (k == 0) begin : g_first
      assign replay_up = '0;
    end else begin : g_rest
      assign replay_up = replay_pop ? replay_q[k] : replay_q[k - 1];
    end

    if (k == N - 1) begin : g_last
      assign replay_down = '0;
    end else begin : g_inner
      assign replay_down = replay_q[k + 1];
    end

    always_comb begin
      if (replay_push && replay_insert[k]) begin
        replay_d = lost_idx;
      end else if (replay_push && replay_after_q[k]) begin
        replay_d = replay_up;
      end else begin
        replay_d = replay_down;
      end
    end

    always_ff @(posedge replay_clk) begin
      replay_r <= replay_d;
    end

    assign replay_q[k] = replay_r;
  end

  // ---------------------------------------------------------------
  // free entries for the next cycle
  // Search the free entries without this cycle's two candidates first, and
  // add back a candidate that was not taken at the end, so that the
  // allocation strobes only meet the last select. An entry freed in this
  // cycle joins the search one cycle later, to keep the done logic off the
  // search and the count, which then never exceeds the truth.
  logic [N-1:0]     free_rest;
  logic [N-1:0]     rest_below;
  logic [N-1:0]     rest_below_two;
  logic [N-1:0]     rest_first;
  logic [N-1:0]     rest_second;
  logic             a_before_first;
  logic             b_before_first;
  logic             a_before_second;
  logic             b_before_second;
  logic [N-1:0]     free_a_next;
  logic [N-1:0]     free_b_next;
  logic [6:0]       free_count_next;

  assign free_rest       = ~valid_q & ~free_a_q & ~free_b_q;
  assign rest_below      = any_below(free_rest);
  assign rest_below_two  = any_below(free_rest & rest_below);
  assign rest_first      = free_rest & ~rest_below;
  assign rest_second     = free_rest & rest_below & ~rest_below_two;
  assign a_before_first  = |(free_a_q & ~rest_below);
  assign b_before_first  = |(free_b_q & ~rest_below);
  assign a_before_second = |(free_a_q & ~rest_below_two);
  assign b_before_second = |(free_b_q & ~rest_below_two);

  always_comb begin
    case ({alloc_a_valid, alloc_b_valid})
      2'b11: begin
        free_a_next = rest_first;
        free_b_next = rest_second;
      end
      2'b10: begin
        free_a_next = b_before_first ? free_b_q : rest_first;
        free_b_next = b_before_first ? rest_first : (b_before_second ? free_b_q : rest_second);
      end
      2'b01: begin
        free_a_next = a_before_first ? free_a_q : rest_first;
        free_b_next = a_before_first ? rest_first : (a_before_second ? free_a_q : rest_second);
      end
      default: begin
        free_a_next = a_before_first ? free_a_q : rest_first;
        free_b_next = a_before_first ? (b_before_first ? free_b_q : rest_first)
                                     : (a_before_second ? free_a_q : rest_second);
      end
    endcase
  end

  assign free_count_next = count_ones(free_rest)
                         + 7'(!alloc_a_valid && |free_a_q)
                         + 7'(!alloc_b_valid && |free_b_q);

  // ---------------------------------------------------------------
  // registers
  always_ff @(posedge clk) begin
    rsp_status_q <= rsp_status_d;
    age_q        <= age_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q           <= '0;
      resolved_q        <= '0;
      need_read_q       <= '0;
      need_write_q      <= '0;
      read_flight_q     <= '0;
      write_flight_q    <= '0;
      read_picked_q     <= '0;
      write_picked_q    <= '0;
      landed_q          <= '0;
      send_q            <= '0;
      evict_wsent_q     <= '0;
      send_b_q          <= '0;
      axi_read_q        <= '0;
      axi_read_wait_q   <= '0;
      rsp_q             <= '0;
      column_live_q     <= '0;
      tail_q            <= '0;
      waiting_q         <= '0;
      free_a_q          <= N'(1);
      free_b_q          <= N'(2);
      offer_a_q         <= N'(1);
      offer_b_q         <= N'(2);
      free_idx_a_q      <= IDX_W'(0);
      free_idx_b_q      <= IDX_W'(1);
      free_count_q      <= 7'(N);
      replay_count_q    <= '0;
      replay_after_q    <= '1;
      replay_head_q     <= '0;
      replay_empty_q    <= 1'b1;
      replay_picked_q   <= 1'b0;
    end else begin
      valid_q           <= valid_d;
      resolved_q        <= resolved_d;
      need_read_q       <= need_read_d    | (alloc_a_need_read ? alloc_a_hit : '0) | alloc_b_hit;
      need_write_q      <= need_write_d   | (alloc_a_need_write ? alloc_a_hit : '0);
      read_flight_q     <= read_flight_d;
      write_flight_q    <= write_flight_d;
      read_picked_q     <= read_picked_d  & ~written;
      write_picked_q    <= write_picked_d & ~written;
      landed_q          <= landed_d;
      send_q            <= send_d         | (alloc_a_axi_write ? alloc_a_hit : '0);
      evict_wsent_q     <= evict_wsent_d;
      send_b_q          <= send_b_d;
      axi_read_q        <= axi_read_d     | (alloc_a_axi_read ? alloc_a_hit : '0);
      axi_read_wait_q   <= axi_read_wait_d;
      rsp_q             <= rsp_d;
      column_live_q     <= column_live_d;
      tail_q            <= tail_d;
      waiting_q         <= waiting_d;
      free_a_q          <= free_a_next;
      free_b_q          <= free_b_next;
      offer_a_q         <= free_a_next;
      offer_b_q         <= free_b_next;
      free_idx_a_q      <= encode(free_a_next);
      free_idx_b_q      <= encode(free_b_next);
      free_count_q      <= free_count_next;
      replay_count_q    <= replay_count_d;
      replay_after_q    <= replay_after_d;
      replay_head_q     <= replay_head_d;
      replay_empty_q    <= !replay_kept && !replay_push;
      replay_picked_q   <= pick_valid && !replay_empty_q && !replay_pop;
    end
  end

  // ---------------------------------------------------------------
  // outputs to the scheduler
  // A PROBE's slot is its tag burst's slot, held in the key, in the other
  // pseudo-channel. A free entry never shows a merge, so the merge flag marks
  // the entry offered to alloc_b, which tells the scheduler the two offered
  // keys apart.
  logic [N-1:0] replay_allow;
  logic         slot_pc;

  assign replay_allow = replay_empty_q ? '1 : replay_head_q;
  assign slot_pc      = PC == 0;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      ready_probe[k] = kind_q[k] == KIND_PROBE;
      ready_merge[k] = offer_b_q[k] || (need_read_q[k] && kind_q[k] == KIND_WRITE);
      ready_slot[k]  = {key_q[k][1:0], key_q[k][6:2], slot_pc};
    end
  end

  assign ready_cmd   = (need_read_q | need_write_q) & ~waiting_q & replay_allow;
  assign ready_write = need_write_q;

  // A merge holds its row from its RD pick to its WR pick. A lost RD or WR
  // makes the entry ready again, which holds the row as well.
  logic [N-1:0] merge_open;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      merge_open[k] = kind_q[k] == KIND_WRITE && read_picked_q[k] && !write_picked_q[k];
    end
  end

  assign row_hold = merge_open & replay_allow;

  assign free_idx_a = free_idx_a_q;
  assign free_idx_b = free_idx_b_q;
  assign free_count = free_count_q;

  // outputs to the response and AXI4 units
  // Hold AXI4 work until the hazard row is empty, so that a transfer never
  // overtakes an older entry of the same location.
  logic [N-1:0] is_read_entry;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      is_read_entry[k] = kind_q[k] == KIND_READ;
      rsp_has_data[k]  = is_read_entry[k] || (kind_q[k] == KIND_UNCACHED && !write_q[k]);
    end
  end

  assign rsp_pending       = rsp_q;
  assign rsp_status        = rsp_status_q;
  assign evict_pending     = send_q & is_read_entry & ~waiting_q;
  assign axi_read_pending  = axi_read_q & ~waiting_q;
  assign axi_write_pending = send_q & ~is_read_entry & ~waiting_q;
  assign entry_victim_tag  = victim_tag_q;

  // ---------------------------------------------------------------
  // payload RAM
  logic             payload_write;
  logic             rsp_first_q;
  logic [IDX_W-1:0] payload_read_idx;
  logic [63:0]      payload_word;

  assign payload_write     = alloc_a_valid && (alloc_a_read || alloc_a_write || alloc_a_uncached);
  assign payload_rsp_grant = payload_rsp_request && !payload_write && (!payload_axi_request || rsp_first_q);
  assign payload_axi_grant = payload_axi_request && !payload_write && (!payload_rsp_request || !rsp_first_q);
  assign payload_read_idx  = payload_rsp_grant ? payload_rsp_idx : payload_axi_idx;

  // alternate when both clients ask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_first_q <= 1'b1;
    end else if (payload_rsp_grant && payload_axi_request) begin
      rsp_first_q <= 1'b0;
    end else if (payload_axi_grant && payload_rsp_request) begin
      rsp_first_q <= 1'b1;
    end
  end

  nk_ram_128x64 u_payload (
    .clk        (clk),
    .enable     (payload_write || payload_rsp_grant || payload_axi_grant),
    .write      (payload_write),
    .address    ({1'b0, payload_write ? free_idx_a_q : payload_read_idx}),
    .write_data ({10'b0, alloc_payload}),
    .read_data  (payload_word)
  );

  assign payload_rdata = payload_word[53:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] payload_spare;
  assign payload_spare = payload_word[63:54];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
