// Tag path, C1 to C3
module nk_tag_path
  import nk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  core_config_t           core_config,
  output logic                   init_done,

  // from ingress
  input  logic                   c0_valid,
  input  request_t               c0_request,
  output logic                   c0_take,
  output logic                   wdata_pop,
  input  logic [255:0]           wdata_head,
  input  logic [31:0]            wstrb_head,
  input  logic [1:0]             queue_room,
  output logic [1:0][6:0]        tag_claim,

  // to the queues
  output logic [1:0]             alloc_a_valid,
  output alloc_t [1:0]           alloc_a,
  output payload_t               alloc_payload,
  output logic [1:0]             alloc_b_valid,
  output alloc_t [1:0]           alloc_b,
  input  logic [1:0][IDX_W-1:0]  free_idx_a,
  input  logic [1:0][IDX_W-1:0]  free_idx_b,
  output logic [1:0]             resolve_valid,
  output logic [IDX_W-1:0]       resolve_idx,
  output outcome_t               resolve_outcome,
  output logic [TAG_W-1:0]       resolve_victim_tag,

  // to the write buffer
  output logic                   store_a_valid,
  output logic [WBIDX_W-1:0]     store_a_idx,
  output logic [255:0]           store_a_data,
  output logic [31:0]            store_a_mask,
  output logic                   store_b_valid,
  output logic [WBIDX_W-1:0]     store_b_idx,
  output logic [255:0]           store_b_data,

  // returning tag bursts
  input  logic                   fill_valid,
  input  logic [SLOT_W-1:0]      fill_slot,
  input  logic [255:0]           fill_data
);

  localparam int SLOTS   = 256;
  localparam int WAITERS = 32;

  typedef enum logic [2:0] {
    OP_LOOKUP   = 3'd0,
    OP_RELOOKUP = 3'd1,
    OP_WAITER   = 3'd2,
    OP_UNCACHED = 3'd3,
    OP_INIT     = 3'd4
  } op_t;

  typedef struct packed {
    logic              valid;
    op_t               op;
    logic              start_fill;
    logic              evict;
    request_t          request;
    logic [IDX_W-1:0]  idx;
    logic [BTAG_W-1:0] old_tag;
  } stage_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0]        ram;
    logic [63:0]       word;
  } update_t;

  function automatic logic is_data(input op_t op);
    return op == OP_LOOKUP || op == OP_WAITER || op == OP_UNCACHED;
  endfunction

  function automatic logic is_tagged(input op_t op);
    return op == OP_LOOKUP || op == OP_WAITER || op == OP_RELOOKUP;
  endfunction

  function automatic logic is_unresolved(input op_t op);
    return op == OP_WAITER || op == OP_RELOOKUP;
  endfunction

  // entries that a stage can still claim in queue q
  function automatic logic [2:0] stage_claim(input logic valid, input op_t op, input logic pc,
                                             input logic start_fill, input logic evict,
                                             input logic q);
    logic [2:0] claim;
    claim = '0;
    if (valid && is_data(op) && pc == q) begin
      claim = claim + 3'd1;
    end
    if (valid && pc != q) begin
      claim = claim + 3'(start_fill) + 3'(evict);
    end
    return claim;
  endfunction

  // ---------------------------------------------------------------
  // state
  // The second state bit means dirty while the slot is valid and filling
  // while it is not.
  logic [SLOTS-1:0]  slot_valid;
  logic [SLOTS-1:0]  slot_mark;
  logic [SLOTS-1:0][BTAG_W-1:0] slot_tag;

  logic              c1_valid;
  request_t          c1_request;
  stage_t            c2;
  stage_t            c3;
  outcome_t          c3_outcome;
  kind_t             c3_kind;
  logic              c3_resolved;
  logic [TAG_W-1:0]  c3_victim_tag;
  logic              c3_update_valid;
  logic [63:0]       c3_update_word;
  logic [255:0]      evict_burst;

  update_t           pending [2];
  logic [1:0]        pending_count;
  logic              last_write_valid;
  update_t           last_write;

  logic [3:0][63:0]  ram_read_data;

  // Write a returning burst into the tag RAMs at once, and register its slot
  // for the slot registers, to keep the valid bit off their enables. C1 may
  // class a request as a waiter in the cycle after, which is safe because
  // the waiter list takes its heads from the slot valid bits.
  logic              burst_valid;
  logic [SLOT_W-1:0] burst_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    burst_slot <= fill_slot;
  end

  logic [SLOT_W-1:0] c2_slot;
  logic [SLOT_W-1:0] c3_slot;

  assign c3_slot = {c3.request.addr[11:5], c3.request.addr[0]};

  // Keep a second copy of the C3 slot and RAM for the checks in C1 and C2,
  // because the C3 address bits also drive both queues and the slot
  // register decoder.
  logic [SLOT_W-1:0] c3_check_slot;
  logic [1:0]        c3_check_ram;

  // ---------------------------------------------------------------
  // C1: choose between the waiter head and the new request
  logic              head_ready;
  logic [TAG_W-1:0]  head_tag;
  logic [SLOT_W-1:0] head_slot;
  logic [3:0]        head_entry;
  logic              head_write;
  logic              head_mask_full;
  logic              head_allocate;
  logic [IDX_W-1:0]  head_idx;
  logic              waiter_match;
  logic [5:0]        waiter_count;

  request_t          head_request;
  request_t          pick_request;
  logic [SLOT_W-1:0] pick_slot;
  logic [1:0]        pick_ram;
  logic [1:0]        head_ram;
  logic [SLOT_W-1:0] new_slot;
  logic [1:0]        new_ram;
  logic [BTAG_W-1:0] new_burst_tag;

  // A relookup allocates nothing, so the fields that the waiter list does
  // not keep are taken from C1 as they are.
  always_comb begin
    head_request                     = c1_request;
    head_request.write               = head_write;
    head_request.addr[38:25]         = head_tag;
    head_request.addr[11:5]          = head_slot[7:1];
    head_request.addr[4:1]           = head_entry;
    head_request.addr[0]             = head_slot[0];
    head_request.attr[ATTR_ALLOCATE] = head_allocate;
    head_request.mask_full           = head_mask_full;
  end

  assign pick_request   = head_ready ? head_request : c1_request;
  assign head_ram       = head_entry[3:2];
  assign new_slot       = {c1_request.addr[11:5], c1_request.addr[0]};
  assign new_ram        = c1_request.addr[4:3];
  assign new_burst_tag  = c1_request.addr[24:12];
  assign pick_slot      = head_ready ? head_slot : new_slot;
  assign pick_ram       = head_ready ? head_ram : new_ram;

  logic              start_done;
  logic [SLOT_W-1:0] start_slot;
  logic [BTAG_W-1:0] start_tag;

  // Read the slot of the C0 request one cycle early, so that C1 starts from
  // registers and not from the wide select over 256 slots. The copy takes
  // the slot register writes of each clock edge, both when it loads and
  // while C1 holds.
  typedef struct packed {
    logic              valid;
    logic              mark;
    logic [BTAG_W-1:0] tag;
  } slot_state_t;

  logic [SLOT_W-1:0] c0_slot;
  slot_state_t       c0_state;
  slot_state_t       c0_written;
  slot_state_t       c1_state;
  slot_state_t       c1_written;
  logic              c1_stored_valid;
  logic              c1_stored_mark;
  logic [BTAG_W-1:0] c1_stored_tag;

  assign c0_slot        = {c0_request.addr[11:5], c0_request.addr[0]};
  assign c0_state.valid = slot_valid[c0_slot];
  assign c0_state.mark  = slot_mark[c0_slot];
  assign c0_state.tag   = slot_tag[c0_slot];

  // apply this edge's slot writes to the C0 slot
  always_comb begin
    c0_written = c0_state;
    if (burst_valid && burst_slot == c0_slot) begin
      c0_written.valid = 1'b1;
      c0_written.mark  = 1'b0;
    end
    if (start_done && start_slot == c0_slot) begin
      c0_written.valid = 1'b0;
      c0_written.mark  = 1'b1;
      c0_written.tag   = start_tag;
    end
    if (c3_update_valid && c3_slot == c0_slot) begin
      c0_written.mark = 1'b1;
    end
  end

  // apply this edge's slot writes to the C1 slot
  always_comb begin
    c1_written = c1_state;
    if (burst_valid && burst_slot == new_slot) begin
      c1_written.valid = 1'b1;
      c1_written.mark  = 1'b0;
    end
    if (start_done && start_slot == new_slot) begin
      c1_written.valid = 1'b0;
      c1_written.mark  = 1'b1;
      c1_written.tag   = start_tag;
    end
    if (c3_update_valid && c3_slot == new_slot) begin
      c1_written.mark = 1'b1;
    end
  end

  // Select with the late take last.
  always_ff @(posedge clk) begin
    c1_state <= c0_take ? c0_written : c1_written;
  end

  assign c1_stored_valid = c1_state.valid;
  assign c1_stored_mark  = c1_state.mark;
  assign c1_stored_tag   = c1_state.tag;

  // look at the slot
  logic              started_here;
  logic              stored_valid;
  logic              stored_mark;
  logic [BTAG_W-1:0] state_tag;
  logic              state_valid;
  logic              state_dirty;
  logic              state_filling;
  logic              same_burst;
  logic              c2_on_slot;
  logic              c3_on_slot;
  logic              unresolved;
  logic              busy;

  // A fill started in the last cycle is not yet in the slot registers.
  assign started_here  = start_done && start_slot == new_slot;
  assign stored_valid  = c1_stored_valid;
  assign stored_mark   = c1_stored_mark;
  assign state_tag     = started_here ? start_tag : c1_stored_tag;
  assign state_valid   = stored_valid && !started_here;
  assign state_dirty   = stored_valid && stored_mark && !started_here;
  assign state_filling = started_here || (!stored_valid && stored_mark);
  assign same_burst    = state_tag == new_burst_tag;

  assign c2_on_slot = c2.valid && is_tagged(c2.op) && c2_slot == new_slot;
  assign c3_on_slot = c3.valid && is_tagged(c3.op) && c3_check_slot == new_slot;
  assign unresolved = waiter_match
                   || (c2_on_slot && is_unresolved(c2.op))
                   || (c3_on_slot && is_unresolved(c3.op));
  assign busy       = waiter_match || c2_on_slot || c3_on_slot;

  // Check the tag RAM port. The checks leave out fill_valid, which arrives
  // from the response unit and is applied last: a returning burst takes the
  // port and holds C1, whatever the checks say.
  logic              pending_busy;
  logic              blocked;
  logic              direct_write;
  logic              head_same_word;
  logic              head_conflict;
  logic              new_same_word;
  logic              new_conflict;

  assign pending_busy   = pending_count != 2'd0;
  assign blocked        = fill_valid || pending_busy;
  assign direct_write   = c3_update_valid && !pending_busy;
  assign head_same_word = direct_write && c3_check_ram == head_ram && c3_check_slot == head_slot;
  assign head_conflict  = direct_write && c3_check_ram == head_ram && c3_check_slot != head_slot;
  assign new_same_word  = direct_write && c3_check_ram == new_ram && c3_check_slot == new_slot;
  assign new_conflict   = direct_write && c3_check_ram == new_ram && c3_check_slot != new_slot;

  // class the new request
  logic              list_room;
  logic              new_cached;
  logic              new_lookup;
  logic              new_waiter;
  logic              new_start;
  logic              new_evict;
  logic              new_pass;
  logic              new_go;
  logic              relookup_pass;
  logic              relookup_go;
  logic              c1_go;
  logic              start_go;
  logic              read_one;
  logic              read_all;

  assign list_room  = (waiter_count + (c2.valid && c2.op == OP_WAITER)
                       + (c3.valid && c3.op == OP_WAITER)) < 7'(WAITERS);
  assign new_cached = c1_request.addr[42:39] == 4'd0 && c1_request.addr[24:21] != 4'hf;
  assign new_lookup = new_cached && state_valid && same_burst && !unresolved;
  assign new_waiter = new_cached && same_burst && (state_valid || state_filling) && !new_lookup;
  assign new_start  = new_cached && !state_filling && !(state_valid && same_burst) && !busy;
  assign new_evict  = new_start && state_valid && state_dirty;

  always_comb begin
    new_pass = 1'b0;
    if (c1_valid && !head_ready && !pending_busy) begin
      if (!new_cached) begin
        new_pass = 1'b1;
      end else if (new_lookup) begin
        new_pass = !new_conflict;
      end else if (new_waiter) begin
        new_pass = list_room;
      end else if (new_start) begin
        new_pass = list_room && !(new_evict && c3_update_valid);
      end
    end
  end

  assign relookup_pass = head_ready && !pending_busy && !head_conflict;
  assign new_go        = new_pass && !fill_valid;
  assign relookup_go   = relookup_pass && !fill_valid;
  assign c1_go         = relookup_go || new_go;
  assign start_go      = new_go && new_start;
  assign c0_take       = rst_n && c0_valid && (!c1_valid || new_go);

  // A lookup that needs the word being written this cycle skips its read and
  // takes the word from the last-write register in C2.
  assign read_one = (relookup_pass && !head_same_word) || (new_pass && new_lookup && !new_same_word);
  assign read_all = new_pass && new_evict;

  // hold the new request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_take || (c1_valid && !new_go);
    end
  end

  // Load the C1 request through an enable and not a clock gate, because the
  // take decision comes too late for a gate's enable.
  always_ff @(posedge clk) begin
    if (c0_take) begin
      c1_request <= c0_request;
    end
  end

  // load C2
  stage_t c2_next;

  always_comb begin
    c2_next            = '0;
    c2_next.valid      = c1_go;
    c2_next.request    = pick_request;
    c2_next.idx        = head_idx;
    c2_next.old_tag    = state_tag;
    c2_next.start_fill = !head_ready && new_start;
    c2_next.evict      = !head_ready && new_evict;
    if (relookup_go) begin
      c2_next.op = OP_RELOOKUP;
    end else if (!new_cached) begin
      c2_next.op = OP_UNCACHED;
    end else if (new_lookup) begin
      c2_next.op = OP_LOOKUP;
    end else begin
      c2_next.op = OP_WAITER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2.valid <= 1'b0;
    end else begin
      c2.valid <= c2_next.valid;
    end
  end

  // The C2 fields load every cycle without the late c1_go, because nothing
  // reads them while c2.valid is low.
  always_ff @(posedge clk) begin
    c2.op         <= c2_next.op;
    c2.start_fill <= c2_next.start_fill;
    c2.evict      <= c2_next.evict;
    c2.request    <= c2_next.request;
    c2.idx        <= c2_next.idx;
    c2.old_tag    <= c2_next.old_tag;
  end

  // ---------------------------------------------------------------
  // C2: entry compare and update
  logic [1:0]        c2_ram;
  logic [1:0]        c2_field;
  logic [TAG_W-1:0]  c2_sector_tag;
  logic              c2_looked_up;
  logic              forward_c3;
  logic              forward_last;
  logic [63:0]       c2_word;
  logic [15:0]       c2_entry;
  logic [15:0]       c2_new_entry;
  logic              c2_hit;
  outcome_t          c2_outcome;
  logic [TAG_W-1:0]  c2_victim_tag;
  logic [63:0]       c2_update_word;
  logic              c2_update_valid;

  assign c2_slot       = {c2.request.addr[11:5], c2.request.addr[0]};
  assign c2_ram        = c2.request.addr[4:3];
  assign c2_field      = c2.request.addr[2:1];
  assign c2_sector_tag = c2.request.addr[38:25];
  assign c2_looked_up  = c2.valid && (c2.op == OP_LOOKUP || c2.op == OP_RELOOKUP);

  // forward the last two updates
  assign forward_c3   = c3_update_valid && c3_check_slot == c2_slot && c3_check_ram == c2_ram;
  assign forward_last = last_write_valid && last_write.slot == c2_slot
                     && last_write.ram == c2_ram;

  always_comb begin
    if (forward_c3) begin
      c2_word = c3_update_word;
    end else if (forward_last) begin
      c2_word = last_write.word;
    end else begin
      c2_word = ram_read_data[c2_ram];
    end
  end

  assign c2_entry = c2_word[16*c2_field +: 16];

  // compare the entry
  always_comb begin
    c2_hit        = c2_entry[15] && c2_entry[13:0] == c2_sector_tag;
    c2_outcome    = OUT_HIT;
    c2_victim_tag = '0;
    if (c2_looked_up) begin
      c2_victim_tag = c2_entry[13:0];
      if (!c2_hit) begin
        c2_outcome = (c2_entry[15] && c2_entry[14]) ? OUT_MISS_DIRTY : OUT_MISS_CLEAN;
      end
    end
  end

  // work out the entry afterwards
  always_comb begin
    c2_new_entry = c2_entry;
    if (c2.request.write && c2_hit) begin
      c2_new_entry[14] = 1'b1;
    end else if (!c2.request.write && !c2_hit && c2.request.attr[ATTR_ALLOCATE]) begin
      c2_new_entry = {2'b10, c2_sector_tag};
    end else if (c2.request.write && c2.request.mask_full && c2_outcome == OUT_MISS_CLEAN
                 && c2.request.attr[ATTR_ALLOCATE]) begin
      c2_new_entry = {2'b11, c2_sector_tag};
    end
  end

  // Write the entry through constant selects. A variable select here
  // becomes a shift by a negative amount in the flattened netlist, which
  // the simulator takes as no shift.
  always_comb begin
    c2_update_word = c2_word;
    for (int f = 0; f < 4; f++) begin
      if (c2_field == f[1:0]) begin
        c2_update_word[16*f +: 16] = c2_new_entry;
      end
    end
  end

  assign c2_update_valid = c2_looked_up && c2_new_entry != c2_entry;

  // Class the data entry in C2, so that the queues decode it from registers.
  kind_t c2_kind;

  always_comb begin
    if (c2.op == OP_UNCACHED) begin
      c2_kind = KIND_UNCACHED;
    end else if (c2.request.write) begin
      c2_kind = KIND_WRITE;
    end else begin
      c2_kind = KIND_READ;
    end
  end

  // ---------------------------------------------------------------
  // tag initializer
  logic        init_waiting;
  logic        init_load_burst;
  logic        init_load_count;
  logic        init_running;
  logic        init_closing;
  logic [19:0] init_burst;
  logic [20:0] init_remaining;
  logic        init_pc;
  logic        init_issue;
  logic        init_step;
  logic        init_end;
  logic        init_burst_carry;
  logic        init_count_borrow;
  logic [1:0]  init_room;

  // room in each queue, from the ingress's ready rule
  assign init_room  = queue_room;
  assign init_issue = init_running && init_room[init_pc];
  assign init_step  = init_issue && init_pc;
  assign init_end   = init_remaining == 21'd1;

  assign init_burst_carry  = &init_burst[9:0];
  assign init_count_borrow = init_remaining[9:0] == '0;

  // Keep the states one-hot, because the state bits fan out to every
  // counter bit. The two load bits are copies of init_waiting, one for each
  // counter, to split that load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_load_burst <= 1'b1;
      init_load_count <= 1'b1;
    end else if (init_waiting && core_config.loaded) begin
      init_load_burst <= 1'b0;
      init_load_count <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_waiting <= 1'b1;
      init_running <= 1'b0;
      init_closing <= 1'b0;
      init_done    <= 1'b0;
      init_pc      <= 1'b0;
    end else begin
      if (init_waiting && core_config.loaded) begin
        init_waiting <= 1'b0;
        init_running <= core_config.init_count != '0;
        init_done    <= core_config.init_count == '0;
      end
      if (init_issue) begin
        init_pc <= !init_pc;
      end
      if (init_step && init_end) begin
        init_running <= 1'b0;
        init_closing <= 1'b1;
      end
      if (init_closing) begin
        init_closing <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // Step both counters in two halves, with the carry taken from the low
  // half's own bits, to keep a 20-bit ripple off the clock period.
  always_ff @(posedge clk) begin
    if (init_load_burst) begin
      init_burst <= core_config.init_base;
    end else if (init_step) begin
      init_burst[9:0] <= init_burst[9:0] + 1'b1;
      if (init_burst_carry) begin
        init_burst[19:10] <= init_burst[19:10] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_load_count) begin
      init_remaining <= core_config.init_count;
    end else if (init_step) begin
      init_remaining[9:0] <= init_remaining[9:0] - 1'b1;
      if (init_count_borrow) begin
        init_remaining[20:10] <= init_remaining[20:10] - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // C3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3.valid        <= 1'b0;
      c3_update_valid <= 1'b0;
    end else begin
      c3.valid        <= c2.valid || init_issue;
      c3_update_valid <= c2_update_valid;
    end
  end

  // The C3 fields load every cycle, because nothing reads them while
  // c3.valid is low. An initializer burst enters C3 as an eviction from a
  // slot of the other pseudo-channel, so the TAG_WB outputs serve it
  // unchanged.
  always_ff @(posedge clk) begin
    c3.request     <= c2.request;
    c3.idx         <= c2.idx;
    c3_outcome     <= c2_outcome;
    c3_kind        <= c2_kind;
    c3_resolved    <= c2.op != OP_WAITER;
    c3_victim_tag  <= c2_victim_tag;
    c3_update_word <= c2_update_word;
    c3_check_slot  <= c2_slot;
    c3_check_ram   <= c2_ram;
    if (!init_done) begin
      c3.op                 <= OP_INIT;
      c3.start_fill         <= 1'b0;
      c3.evict              <= 1'b1;
      c3.request.addr[0]    <= !init_pc;
      c3.request.addr[11:5] <= init_burst[6:0];
      c3.old_tag            <= init_burst[19:7];
    end else begin
      c3.op         <= c2.op;
      c3.start_fill <= c2.start_fill;
      c3.evict      <= c2.evict;
      c3.old_tag    <= c2.old_tag;
    end
  end

  // Take the RAM outputs every cycle without an enable. Only C3 of an
  // eviction reads this register, and that eviction read all four RAMs in C1.
  always_ff @(posedge clk) begin
    evict_burst <= ram_read_data;
  end

  // ---------------------------------------------------------------
  // C3: allocation
  logic              c3_pc;
  logic              c3_data;
  logic              c3_relookup;
  alloc_t            data_entry;
  alloc_t            tag_wb_entry;
  alloc_t            probe_entry;

  assign c3_pc       = c3.request.addr[0];
  assign c3_data     = c3.valid && is_data(c3.op);
  assign c3_relookup = c3.valid && c3.op == OP_RELOOKUP;

  always_comb begin
    data_entry            = '0;
    data_entry.kind       = c3_kind;
    data_entry.write      = c3.request.write;
    data_entry.mask_full  = c3.request.mask_full;
    data_entry.allocate   = c3.request.attr[ATTR_ALLOCATE];
    data_entry.key        = c3.request.addr[24:1];
    data_entry.resolved   = c3_resolved;
    data_entry.outcome    = c3_outcome;
    data_entry.victim_tag = c3_victim_tag;
    data_entry.slot       = c3_slot;
  end

  always_comb begin
    tag_wb_entry           = '0;
    tag_wb_entry.kind      = KIND_TAG_WB;
    tag_wb_entry.write     = 1'b1;
    tag_wb_entry.mask_full = 1'b1;
    tag_wb_entry.key       = burst_key({c3.old_tag, c3.request.addr[11:5]});
    tag_wb_entry.resolved  = 1'b1;
    tag_wb_entry.slot      = c3_slot;
  end

  always_comb begin
    probe_entry          = '0;
    probe_entry.kind     = KIND_PROBE;
    probe_entry.key      = burst_key(c3.request.addr[24:5]);
    probe_entry.resolved = 1'b1;
    probe_entry.slot     = c3_slot;
  end

  // drive both queues, nothing valid while in reset
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (c3_pc == q[0]) begin
        alloc_a_valid[q] = rst_n && c3_data;
        alloc_a[q]       = data_entry;
        alloc_b_valid[q] = 1'b0;
        resolve_valid[q] = rst_n && c3_relookup;
      end else begin
        alloc_a_valid[q] = rst_n && c3.valid && c3.evict;
        alloc_a[q]       = tag_wb_entry;
        alloc_b_valid[q] = rst_n && c3.valid && c3.start_fill;
        resolve_valid[q] = 1'b0;
      end
      alloc_b[q] = probe_entry;
    end
  end

  assign alloc_payload.addr_high = c3.request.addr[42:25];
  assign alloc_payload.attr      = c3.request.attr;
  assign alloc_payload.id        = c3.request.id;

  assign resolve_idx        = c3.idx;
  assign resolve_outcome    = c3_outcome;
  assign resolve_victim_tag = c3_victim_tag;

  // store write data and evicted bursts
  assign store_a_valid = rst_n && c3_data && c3.request.write;
  assign store_a_idx   = {c3_pc, free_idx_a[c3_pc]};
  assign store_a_data  = wdata_head;
  assign store_a_mask  = wstrb_head;
  assign wdata_pop     = store_a_valid;

  // The initializer stores zero bursts.
  assign store_b_valid = rst_n && c3.valid && c3.evict;
  assign store_b_idx   = {!c3_pc, free_idx_a[!c3_pc]};
  assign store_b_data  = init_done ? evict_burst : '0;

  // ---------------------------------------------------------------
  // waiter list
  nk_tag_waiters #(
    .DEPTH (WAITERS),
    .SLOTS (SLOTS)
  ) u_waiters (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (c3.valid && c3.op == OP_WAITER),
    .push_tag       (c3.request.addr[38:25]),
    .push_slot      (c3_slot),
    .push_entry     (c3.request.addr[4:1]),
    .push_write     (c3.request.write),
    .push_mask_full (c3.request.mask_full),
    .push_allocate  (c3.request.attr[ATTR_ALLOCATE]),
    .push_idx       (free_idx_a[c3_pc]),
    .head_ready     (head_ready),
    .head_tag       (head_tag),
    .head_slot      (head_slot),
    .head_entry     (head_entry),
    .head_write     (head_write),
    .head_mask_full (head_mask_full),
    .head_allocate  (head_allocate),
    .head_idx       (head_idx),
    .pop            (relookup_go),
    .search_slot    (new_slot),
    .search_match   (waiter_match),
    .slot_valid     (slot_valid),
    .count          (waiter_count)
  );

  // ---------------------------------------------------------------
  // tag RAM writes
  logic              pending_write;
  logic              pending_push;
  logic              update_wanted;
  logic              update_write;
  update_t           update_new;
  update_t           write_update;
  logic              count_after_pop;

  assign update_new.slot = c3_slot;
  assign update_new.ram  = c3.request.addr[4:3];
  assign update_new.word = c3_update_word;

  // An update that meets a fill or older pending updates waits in the
  // pending buffer. C1 stops while the buffer is not empty, so two places
  // are enough.
  assign pending_write   = !fill_valid && pending_busy;
  assign pending_push    = c3_update_valid && blocked;
  assign update_wanted   = pending_busy || c3_update_valid;
  assign update_write    = update_wanted && !fill_valid;
  assign write_update    = pending_busy ? pending[0] : update_new;
  assign count_after_pop = pending_count[0] ^ pending_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count - pending_write + pending_push;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_write) begin
      pending[0] <= pending[1];
    end
    if (pending_push) begin
      pending[count_after_pop] <= update_new;
    end
  end

  // remember the last update write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= update_write;
    end
  end

  always_ff @(posedge clk) begin
    last_write <= write_update;
  end

  // four tag RAMs
  for (genvar k = 0; k < 4; k++) begin : g_ram
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic        update_here;

    logic        port_enable;
    logic [7:0]  port_address;

    assign update_here = update_wanted && write_update.ram == k[1:0];

    // work out the port without the returning burst
    always_comb begin
      port_enable  = 1'b0;
      port_address = pick_slot;
      if (update_here) begin
        port_enable  = 1'b1;
        port_address = write_update.slot;
      end else if (read_all || (read_one && pick_ram == k[1:0])) begin
        port_enable = 1'b1;
      end
    end

    // give the port to a returning burst
    assign enable     = fill_valid || port_enable;
    assign write      = fill_valid || update_here;
    assign address    = fill_valid ? fill_slot : port_address;
    assign write_data = fill_valid ? fill_data[64*k +: 64] : write_update.word;

    nk_ram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (ram_read_data[k])
    );
  end

  // ---------------------------------------------------------------
  // slot registers

  // Register the start of a fill and write the slot one cycle later, to keep
  // the late start decision off the enables of 256 slots. C1 bypasses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_done <= 1'b0;
    end else begin
      start_done <= start_go;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= new_slot;
    start_tag  <= new_burst_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_mark  <= '0;
    end else begin
      if (burst_valid) begin
        slot_valid[burst_slot] <= 1'b1;
        slot_mark[burst_slot]  <= 1'b0;
      end
      if (start_done) begin
        slot_valid[start_slot] <= 1'b0;
        slot_mark[start_slot]  <= 1'b1;
      end
      if (c3_update_valid) begin
        slot_mark[c3_slot] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    nk_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_done && start_slot == s),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );
    // Each slot's tag is a register of its own, read through a mux, so that
    // no memory is inferred from an array written on one clock per slot.
    logic [BTAG_W-1:0] tag_q;
    always_ff @(posedge slot_clk) begin
      tag_q <= start_tag;
    end
    assign slot_tag[s] = tag_q;
  end

  // ---------------------------------------------------------------
  // claims of C1 to C3
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      tag_claim[q] = 7'(stage_claim(c2.valid, c2.op, c2.request.addr[0], c2.start_fill,
                                    c2.evict, q[0]))
                   + 7'(stage_claim(c3.valid, c3.op, c3.request.addr[0], c3.start_fill,
                                    c3.evict, q[0]));
      if (c1_valid) begin
        if (c1_request.addr[0] == q[0]) begin
          tag_claim[q] = tag_claim[q] + 7'd1;
        end else if (new_cached) begin
          tag_claim[q] = tag_claim[q] + 7'd2;
        end
      end
    end
  end

  // The queue takes free_idx_b itself, and the rate setting is not needed here.
  logic unused;
  assign unused = ^{free_idx_b, core_config.rate};

endmodule
