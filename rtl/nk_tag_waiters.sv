// Tag path waiter list
module nk_tag_waiters
  import nk_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int SLOTS = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // append at C3
  input  logic              push,
  input  logic [TAG_W-1:0]  push_tag,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic [3:0]        push_entry,
  input  logic              push_write,
  input  logic              push_mask_full,
  input  logic              push_allocate,
  input  logic [IDX_W-1:0]  push_idx,

  // head, taken by C1
  output logic              head_ready,
  output logic [TAG_W-1:0]  head_tag,
  output logic [SLOT_W-1:0] head_slot,
  output logic [3:0]        head_entry,
  output logic              head_write,
  output logic              head_mask_full,
  output logic              head_allocate,
  output logic [IDX_W-1:0]  head_idx,
  input  logic              pop,

  // slot search for C1
  input  logic [SLOT_W-1:0] search_slot,
  output logic              search_match,

  // valid bits of the slot registers
  input  logic [SLOTS-1:0]  slot_valid,

  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  // The burst part of the address, a[24:12], is not kept, because the slot
  // cannot change bursts while a waiter of it is in the list.
  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        entry;
    logic              write;
    logic              mask_full;
    logic              allocate;
    logic [IDX_W-1:0]  idx;
  } waiter_t;

  logic [DEPTH-1:0] entry_valid;
  waiter_t [DEPTH-1:0] entry;
  waiter_t          push_data;
  waiter_t          head_data;
  waiter_t          third_data;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] following;
  logic [PTR_W-1:0] third;
  logic [PTR_W-1:0] tail;
  logic [1:0]       head_ram;
  logic [SLOT_W-1:0] following_slot;
  logic [1:0]       following_ram;

  // read the head and the entry two places behind it
  assign following  = head + 1'b1;
  assign third      = head + PTR_W'(2);
  assign head_data  = entry[head];
  assign third_data = entry[third];

  assign head_tag       = head_data.tag;
  assign head_entry     = {head_ram, head_data.entry[1:0]};
  assign head_write     = head_data.write;
  assign head_mask_full = head_data.mask_full;
  assign head_allocate  = head_data.allocate;
  assign head_idx       = head_data.idx;

  // search the list for a slot
  always_comb begin
    search_match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      search_match = search_match || (entry_valid[i] && entry[i].slot == search_slot);
    end
  end

  // move the pointers
  logic [PTR_W:0] count_push;
  logic [PTR_W:0] count_pop;

  // Work out both counts ahead, because pop comes late in the cycle.
  assign count_push = push ? count + 1'b1 : count;
  assign count_pop  = push ? count : count - 1'b1;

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
      count <= pop ? count_pop : count_push;
    end
  end

  // mark the entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
      end
    end
  end

  // store the entry
  always_comb begin
    push_data           = '0;
    push_data.tag       = push_tag;
    push_data.slot      = push_slot;
    push_data.entry     = push_entry;
    push_data.write     = push_write;
    push_data.mask_full = push_mask_full;
    push_data.allocate  = push_allocate;
    push_data.idx       = push_idx;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    nk_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    // Each entry is a register of its own, read through a mux, so that no
    // memory is inferred from an array written on one clock per entry.
    waiter_t entry_q;
    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end
    assign entry[i] = entry_q;
  end

  // Keep copies of the slot and RAM of the head and of the entry behind it,
  // because C1 needs the head's early in the cycle for the RAM address and
  // the port checks, and head_ready needs both. A copy of an empty place is
  // loaded when an entry is appended there.
  always_ff @(posedge clk) begin
    if (pop) begin
      if (push && tail == following) begin
        head_slot <= push_slot;
        head_ram  <= push_entry[3:2];
      end else begin
        head_slot <= following_slot;
        head_ram  <= following_ram;
      end
    end else if (push && tail == head) begin
      head_slot <= push_slot;
      head_ram  <= push_entry[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (push && tail == third) begin
        following_slot <= push_slot;
        following_ram  <= push_entry[3:2];
      end else begin
        following_slot <= third_data.slot;
        following_ram  <= third_data.entry[3:2];
      end
    end else if (push && tail == following) begin
      following_slot <= push_slot;
      following_ram  <= push_entry[3:2];
    end
  end

  // The head is ready once its slot is valid. A slot cannot start another
  // fill while a waiter of it is listed, so a valid slot always holds the
  // head's burst. Work out both heads, because pop comes late in the cycle.
  // An entry appended in this cycle is seen one cycle later.
  logic head_valid_slot;
  logic following_valid_slot;

  assign head_valid_slot      = entry_valid[head] && slot_valid[head_slot];
  assign following_valid_slot = entry_valid[following] && slot_valid[following_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else if (pop) begin
      head_ready <= following_valid_slot;
    end else begin
      head_ready <= head_valid_slot;
    end
  end

endmodule
