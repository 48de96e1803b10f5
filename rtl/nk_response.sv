// Read data return and L2 response
module nk_response
  import nk_pkg::*;
#(
  parameter int TQ_DEPTH = 40
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // read data from the DFI paths
  input  logic [1:0]                    rd_valid,
  output logic [1:0]                    rd_ready,
  input  logic [1:0][SECTOR_W-1:0]      rd_data,
  input  read_tag_t [1:0]               rd_tag,

  // landing in the write buffer
  output logic [1:0]                    land_valid,
  input  logic [1:0]                    land_ready,
  output logic [1:0][IDX_W-1:0]         land_idx,
  output logic [1:0][SECTOR_W-1:0]      land_data,
  output logic [1:0]                    land_merge,

  // tag bursts
  output logic [1:0]                    probe_done_valid,
  output logic [1:0][IDX_W-1:0]         probe_done_idx,
  output logic                          fill_valid,
  output logic [SLOT_W-1:0]             fill_slot,
  output logic [SECTOR_W-1:0]           fill_data,

  // queue state
  input  logic [1:0][TQ_DEPTH-1:0]      rsp_pending,
  input  logic [1:0][TQ_DEPTH-1:0]      rsp_has_data,
  input  logic [1:0][TQ_DEPTH-1:0][1:0] rsp_status,
  output logic [1:0]                    payload_request,
  output logic [IDX_W-1:0]              payload_idx,
  input  logic [1:0]                    payload_grant,
  input  payload_t [1:0]                payload_rdata,

  // write buffer read
  output logic                          wb_read_valid,
  input  logic                          wb_read_ready,
  output logic [WBIDX_W-1:0]            wb_read_idx,
  input  logic                          wb_rdata_valid,
  input  logic [SECTOR_W-1:0]           wb_rdata,

  output logic [1:0]                    rsp_sent_valid,
  output logic [IDX_W-1:0]              rsp_sent_idx,

  // L2 response port
  output logic                          l2_rsp_valid,
  input  logic                          l2_rsp_ready,
  output logic [SECTOR_W-1:0]           l2_rsp_data,
  output logic [ID_W-1:0]               l2_rsp_id,
  output logic [1:0]                    l2_rsp_status
);

  localparam int WAIT_DEPTH = 3;
  localparam int OUT_DEPTH  = 3;
  localparam int WAIT_W     = 1 + IDX_W + 1 + 2 + ID_W;
  localparam int OUT_W      = SECTOR_W + ID_W + 2;

  // ---------------------------------------------------------------
  // read data return

  logic [1:0]                  held_valid;
  logic [1:0][SECTOR_W-1:0]    held_data;
  read_tag_t [1:0]             held_tag;
  logic [1:0]                  probe_wait;
  logic [1:0]                  fill_grant;
  logic [1:0]                  held_leave;
  logic                        fill_turn;

  // Hold one burst per pseudo-channel. A probe waits only for the other
  // pseudo-channel's probe and data only for the write buffer, so the read
  // FIFOs keep draining.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      probe_wait[p] = held_valid[p] && held_tag[p].probe;
    end
    fill_grant[0] = rst_n && probe_wait[0] && !(probe_wait[1] && fill_turn);
    fill_grant[1] = rst_n && probe_wait[1] && !(probe_wait[0] && !fill_turn);

    for (int p = 0; p < 2; p++) begin
      land_valid[p] = rst_n && held_valid[p] && !held_tag[p].probe;
      land_idx[p]   = held_tag[p].idx;
      land_data[p]  = held_data[p];
      land_merge[p] = held_tag[p].merge;
      held_leave[p] = fill_grant[p] || (land_valid[p] && land_ready[p]);
      rd_ready[p]   = rst_n && (!held_valid[p] || held_leave[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      fill_turn  <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (rd_valid[p] && rd_ready[p]) begin
          held_valid[p] <= 1'b1;
        end else if (held_leave[p]) begin
          held_valid[p] <= 1'b0;
        end
      end
      if (fill_grant[0]) begin
        fill_turn <= 1'b1;
      end else if (fill_grant[1]) begin
        fill_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rd_valid[p] && rd_ready[p]) begin
        held_data[p] <= rd_data[p];
        held_tag[p]  <= rd_tag[p];
      end
    end
  end

  // tag bursts to the tag path
  assign fill_valid       = fill_grant[0] || fill_grant[1];
  assign fill_slot        = fill_grant[1] ? held_tag[1].slot : held_tag[0].slot;
  assign fill_data        = fill_grant[1] ? held_data[1] : held_data[0];
  assign probe_done_valid = fill_grant;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      probe_done_idx[p] = held_tag[p].idx;
    end
  end

  // ---------------------------------------------------------------
  // L2 responses

  logic [1:0][TQ_DEPTH-1:0]    in_flight;
  logic [1:0][TQ_DEPTH-1:0]    candidate;
  logic [1:0]                  candidate_any;
  logic [1:0][TQ_DEPTH-1:0]    candidate_first;
  logic [1:0][IDX_W-1:0]       candidate_first_idx;
  logic [TQ_DEPTH-1:0]         pick_vector;
  logic [IDX_W-1:0]            pick_idx;
  logic                        pick_turn;
  logic                        pick_pc;
  logic                        pick_load;

  logic                        pick_valid;
  logic                        pick_q_pc;
  logic [IDX_W-1:0]            pick_q_idx;
  logic [TQ_DEPTH-1:0]         pick_q_vector;
  logic                        pick_grant;

  logic                        fetch_valid;
  logic                        fetch_pc;
  logic [IDX_W-1:0]            fetch_idx;
  logic                        fetch_has_data;
  logic [1:0]                  fetch_status;

  logic                        wait_push;
  logic                        wait_pop;
  logic [WAIT_DEPTH-1:0][WAIT_W-1:0] wait_entry;
  logic [1:0]                  wait_count;
  logic                        wait_valid;
  logic [IDX_W+1:0]            wait_head;
  logic                        wait_pc;
  logic [IDX_W-1:0]            wait_idx;
  logic                        wait_has_data;
  logic                        wait_room;
  logic                        wait_take;

  logic                        push_valid;
  logic                        push_pc;
  logic [IDX_W-1:0]            push_idx;
  logic [ID_W-1:0]             push_id;
  logic [1:0]                  push_status;
  logic                        sent_valid;
  logic                        sent_pc;
  logic [IDX_W-1:0]            sent_idx;
  logic                        sent_old_valid;
  logic                        sent_old_pc;
  logic [IDX_W-1:0]            sent_old_idx;

  logic                        out_push;
  logic [OUT_W-1:0]            out_push_data;
  logic                        out_pop;
  logic                        out_head_valid;
  logic [OUT_W-1:0]            out_head;
  logic [1:0]                  out_count;
  logic                        out_room;
  logic [1:0][TQ_DEPTH-1:0]    candidate_upper;
  logic [1:0][TQ_DEPTH-1:0]    last_pick;
  logic [1:0][TQ_DEPTH-1:0]    rotate_mask;

  // Restart each search just past the last pick. The pick is kept one-hot
  // and the mask of the places above it is formed in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '0;
    end else if (pick_load) begin
      last_pick[pick_pc] <= pick_vector;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rotate_mask[p] = ~(last_pick[p] | (last_pick[p] - TQ_DEPTH'(1)));
    end
  end

  // Take the first candidate at or above the restart point, else the lowest,
  // as a one-hot vector, so that the in-flight mask is set without an encode
  // and decode. The rotation keeps high entries from waiting for ever.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      candidate[p]       = rsp_pending[p] & ~in_flight[p];
      candidate_any[p]   = |candidate[p];
      candidate_upper[p] = candidate[p] & rotate_mask[p];
      if (|candidate_upper[p]) begin
        candidate_first[p] = candidate_upper[p] & (~candidate_upper[p] + TQ_DEPTH'(1));
      end else begin
        candidate_first[p] = candidate[p] & (~candidate[p] + TQ_DEPTH'(1));
      end
      candidate_first_idx[p] = '0;
      for (int i = 0; i < TQ_DEPTH; i++) begin
        if (candidate_first[p][i]) begin
          candidate_first_idx[p] = candidate_first_idx[p] | IDX_W'(i);
        end
      end
    end
    pick_pc     = (candidate_any[0] && candidate_any[1]) ? pick_turn : candidate_any[1];
    pick_load   = rst_n && (candidate_any[0] || candidate_any[1]) && (!pick_valid || pick_grant);
    pick_vector = candidate_first[pick_pc];
    pick_idx    = candidate_first_idx[pick_pc];
  end

  // An entry stays masked from its pick until two cycles after its
  // rsp_sent, because the queue may drop rsp_pending a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < TQ_DEPTH; i++) begin
          if (pick_load && pick_pc == p[0] && candidate_first[p][i]) begin
            in_flight[p][i] <= 1'b1;
          end else if (sent_old_valid && sent_old_pc == p[0] && sent_old_idx == IDX_W'(i)) begin
            in_flight[p][i] <= 1'b0;
          end
        end
      end
    end
  end

  // picked entry, reading its payload
  assign payload_idx        = pick_q_idx;
  assign payload_request[0] = rst_n && pick_valid && !pick_q_pc && wait_room;
  assign payload_request[1] = rst_n && pick_valid && pick_q_pc && wait_room;
  assign pick_grant         = |(payload_request & payload_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_turn   <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid <= 1'b1;
        pick_turn  <= !pick_pc;
      end else if (pick_grant) begin
        pick_valid <= 1'b0;
      end
      fetch_valid <= pick_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_q_pc     <= pick_pc;
      pick_q_idx    <= pick_idx;
      pick_q_vector <= pick_vector;
    end
    fetch_pc  <= pick_q_pc;
    fetch_idx <= pick_q_idx;
  end

  // Read the data flag and status of the picked entry one cycle after the
  // pick. Both are fixed while the response is pending.
  always_ff @(posedge clk) begin
    logic       has_data;
    logic [1:0] status;
    has_data = 1'b0;
    status   = '0;
    for (int i = 0; i < TQ_DEPTH; i++) begin
      has_data = has_data | (pick_q_vector[i] & rsp_has_data[pick_q_pc][i]);
      status   = status | ({2{pick_q_vector[i]}} & rsp_status[pick_q_pc][i]);
    end
    fetch_has_data <= has_data;
    fetch_status   <= status;
  end

  // Entries with their ID wait here for the sector read. An entry taken
  // for the read leaves the queue one cycle later, with its data, so the
  // read ready only sets a flop. Meanwhile the next entry is offered.
  assign wait_push = fetch_valid;
  assign wait_pop  = push_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      if (wait_push && (wait_pop ? wait_count - 2'd1 : wait_count) == 2'(i)) begin
        wait_entry[i] <= {fetch_pc, fetch_idx, fetch_has_data, fetch_status, payload_rdata[fetch_pc].id};
      end else if (wait_pop && i < WAIT_DEPTH - 1) begin
        wait_entry[i] <= wait_entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (wait_push && !wait_pop) begin
      wait_count <= wait_count + 2'd1;
    end else if (wait_pop && !wait_push) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // The payload row also carries the address and attributes.
  /* verilator lint_off UNUSEDSIGNAL */
  payload_t payload_spare;
  assign payload_spare = payload_rdata[fetch_pc];
  /* verilator lint_on UNUSEDSIGNAL */

  // The entry leaving in this cycle frees its place for the payload read.
  assign wait_room  = ({1'b0, wait_count} - {2'b00, wait_pop} + {2'b00, fetch_valid}) < 3'(WAIT_DEPTH);
  assign wait_valid = wait_count > {1'b0, wait_pop};
  assign wait_head  = wait_pop ? wait_entry[1][WAIT_W-1 -: IDX_W+2] : wait_entry[0][WAIT_W-1 -: IDX_W+2];

  assign {wait_pc, wait_idx, wait_has_data} = wait_head;

  // Read the sector when a place in the output queue is sure. Data comes
  // back from the write buffer one cycle after the handshake, so three
  // places keep up with one response a cycle.
  assign out_room      = ({1'b0, out_count} + {2'b00, push_valid}) < 3'(OUT_DEPTH);
  assign wb_read_valid = rst_n && wait_valid && wait_has_data && out_room;
  assign wb_read_idx   = {wait_pc, wait_idx};
  assign wait_take     = rst_n && wait_valid && out_room && (!wait_has_data || wb_read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid     <= 1'b0;
      sent_valid     <= 1'b0;
      sent_old_valid <= 1'b0;
    end else begin
      push_valid     <= wait_take;
      sent_valid     <= push_valid;
      sent_old_valid <= sent_valid;
    end
  end

  // The entry taken in the last cycle is the head of the wait queue.
  assign {push_pc, push_idx} = wait_entry[0][WAIT_W-1 -: 1 + IDX_W];
  assign push_status         = wait_entry[0][ID_W +: 2];
  assign push_id             = wait_entry[0][ID_W-1:0];

  always_ff @(posedge clk) begin
    sent_pc      <= push_pc;
    sent_idx     <= push_idx;
    sent_old_pc  <= sent_pc;
    sent_old_idx <= sent_idx;
  end

  // The sector is captured here, so the entry may be freed at once.
  assign out_push          = push_valid;
  assign out_push_data     = {(wb_rdata_valid ? wb_rdata : SECTOR_W'(0)), push_id, push_status};
  assign rsp_sent_valid[0] = rst_n && push_valid && !push_pc;
  assign rsp_sent_valid[1] = rst_n && push_valid && push_pc;
  assign rsp_sent_idx      = push_idx;

  // Output queue. It is a ring with a one-hot read pointer, so that
  // l2_rsp_ready only moves the pointer and the count and never reaches the
  // wide entries.
  logic [OUT_DEPTH-1:0][OUT_W-1:0] out_entry;
  logic [OUT_DEPTH-1:0]            out_write_at;
  logic [OUT_DEPTH-1:0]            out_read_at;

  assign out_head_valid = out_count != 2'd0;
  assign out_pop        = out_head_valid && l2_rsp_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_push && out_write_at[i]) begin
        out_entry[i] <= out_push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_at <= OUT_DEPTH'(1);
      out_read_at  <= OUT_DEPTH'(1);
      out_count    <= '0;
    end else begin
      if (out_push) begin
        out_write_at <= {out_write_at[OUT_DEPTH-2:0], out_write_at[OUT_DEPTH-1]};
      end
      if (out_pop) begin
        out_read_at <= {out_read_at[OUT_DEPTH-2:0], out_read_at[OUT_DEPTH-1]};
      end
      if (out_push && !out_pop) begin
        out_count <= out_count + 2'd1;
      end else if (out_pop && !out_push) begin
        out_count <= out_count - 2'd1;
      end
    end
  end

  always_comb begin
    out_head = '0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_head = out_head | ({OUT_W{out_read_at[i]}} & out_entry[i]);
    end
  end

  assign l2_rsp_valid = out_head_valid && rst_n;
  assign {l2_rsp_data, l2_rsp_id, l2_rsp_status} = out_head;

endmodule
