// Tag path waiter list
module nk_tag_waiters
  import nk_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  // append at C3
  input  logic              push,
  input  logic [38:0]       push_address,
  input  logic              push_write,
  input  logic              push_mask_full,
  input  logic              push_allocate,
  input  logic [IDX_W-1:0]  push_idx,
  input  logic              push_ready,

  // head, taken by C1
  output logic              head_ready,
  output logic [38:0]       head_address,
  output logic              head_write,
  output logic              head_mask_full,
  output logic              head_allocate,
  output logic [IDX_W-1:0]  head_idx,
  input  logic              pop,

  // slot search for C1
  input  logic [SLOT_W-1:0] search_slot,
  output logic              search_match,

  // returning tag bursts
  input  logic              fill_valid,
  input  logic [SLOT_W-1:0] fill_slot,

  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_ready;
  logic [38:0]            entry_address [DEPTH];
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_mask_full;
  logic [DEPTH-1:0]       entry_allocate;
  logic [IDX_W-1:0]       entry_idx [DEPTH];
  logic [DEPTH-1:0][SLOT_W-1:0] entry_slot;
  logic [PTR_W-1:0]       head;
  logic [PTR_W-1:0]       tail;
  logic                   push_filled;

  // slot of each entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_slot[i] = {entry_address[i][11:5], entry_address[i][0]};
    end
  end

  // read the head
  assign head_address   = entry_address[head];
  assign head_write     = entry_write[head];
  assign head_mask_full = entry_mask_full[head];
  assign head_allocate  = entry_allocate[head];
  assign head_idx       = entry_idx[head];

  // search the list for a slot
  always_comb begin
    search_match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      search_match = search_match || (entry_valid[i] && entry_slot[i] == search_slot);
    end
  end

  // catch a burst that returns in the cycle of the append
  assign push_filled = fill_valid && fill_slot == {push_address[11:5], push_address[0]};

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // track valid and ready per entry
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] ready_next;
  logic [PTR_W-1:0] following;

  always_comb begin
    valid_next = entry_valid;
    ready_next = entry_ready;
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_valid && entry_slot[i] == fill_slot) begin
        ready_next[i] = 1'b1;
      end
    end
    if (push) begin
      valid_next[tail] = 1'b1;
      ready_next[tail] = push_ready || push_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_ready <= ready_next;
      if (pop) begin
        entry_valid[head] <= 1'b0;
      end
    end
  end

  // Keep head_ready in a register, worked out for both the current and the
  // following head, because C1 needs it early in the cycle.
  assign following = head + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else if (pop) begin
      head_ready <= valid_next[following] && ready_next[following];
    end else begin
      head_ready <= valid_next[head] && ready_next[head];
    end
  end

  // store the entry
  always_ff @(posedge clk) begin
    if (push) begin
      entry_address[tail]   <= push_address;
      entry_write[tail]     <= push_write;
      entry_mask_full[tail] <= push_mask_full;
      entry_allocate[tail]  <= push_allocate;
      entry_idx[tail]       <= push_idx;
    end
  end

endmodule
