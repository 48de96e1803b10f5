// AXI4 manager
module nk_axi
  import nk_pkg::*;
#(
  parameter int TQ_DEPTH = 40
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // queue state
  input  logic [1:0][TQ_DEPTH-1:0]            evict_pending,
  input  logic [1:0][TQ_DEPTH-1:0]            read_pending,
  input  logic [1:0][TQ_DEPTH-1:0]            write_pending,
  input  logic [1:0][TQ_DEPTH-1:0][KEY_W-1:0] entry_key,
  input  logic [1:0][TQ_DEPTH-1:0][TAG_W-1:0] entry_victim_tag,
  output logic [1:0]                          payload_request,
  output logic [IDX_W-1:0]                    payload_idx,
  input  logic [1:0]                          payload_grant,
  input  payload_t [1:0]                      payload_rdata,

  // events to the queues
  output logic [1:0]                          issue_valid,
  output logic [IDX_W-1:0]                    issue_idx,
  output logic                                issue_write,
  output logic [1:0]                          wsent_valid,
  output logic [IDX_W-1:0]                    wsent_idx,
  output logic [1:0]                          b_valid,
  output logic [IDX_W-1:0]                    b_idx,
  output logic [1:0]                          b_resp,
  output logic [1:0]                          r_valid,
  output logic [IDX_W-1:0]                    r_idx,
  output logic [1:0]                          r_resp,

  // write buffer
  output logic                                wb_read_valid,
  input  logic                                wb_read_ready,
  output logic [WBIDX_W-1:0]                  wb_read_idx,
  input  logic                                wb_rdata_valid,
  input  logic [SECTOR_W-1:0]                 wb_rdata,
  input  logic [MASK_W-1:0]                   wb_rmask,
  output logic                                land_valid,
  input  logic                                land_ready,
  output logic [WBIDX_W-1:0]                  land_idx,
  output logic [SECTOR_W-1:0]                 land_data,
  input  logic                                land_done,

  // AXI4 manager port
  output logic                                axi_awvalid,
  input  logic                                axi_awready,
  output logic [3:0]                          axi_awid,
  output logic [47:0]                         axi_awaddr,
  output logic [7:0]                          axi_awlen,
  output logic [2:0]                          axi_awsize,
  output logic [1:0]                          axi_awburst,
  output logic                                axi_awlock,
  output logic [3:0]                          axi_awcache,
  output logic [2:0]                          axi_awprot,
  output logic [3:0]                          axi_awqos,
  output logic [3:0]                          axi_awregion,
  output logic                                axi_wvalid,
  input  logic                                axi_wready,
  output logic [255:0]                        axi_wdata,
  output logic [31:0]                         axi_wstrb,
  output logic                                axi_wlast,
  input  logic                                axi_bvalid,
  output logic                                axi_bready,
  input  logic [3:0]                          axi_bid,
  input  logic [1:0]                          axi_bresp,
  output logic                                axi_arvalid,
  input  logic                                axi_arready,
  output logic [3:0]                          axi_arid,
  output logic [47:0]                         axi_araddr,
  output logic [7:0]                          axi_arlen,
  output logic [2:0]                          axi_arsize,
  output logic [1:0]                          axi_arburst,
  output logic                                axi_arlock,
  output logic [3:0]                          axi_arcache,
  output logic [2:0]                          axi_arprot,
  output logic [3:0]                          axi_arqos,
  output logic [3:0]                          axi_arregion,
  input  logic                                axi_rvalid,
  output logic                                axi_rready,
  input  logic [3:0]                          axi_rid,
  input  logic [255:0]                        axi_rdata,
  input  logic [1:0]                          axi_rresp,
  input  logic                                axi_rlast
);

  localparam int SLOTS       = 16;
  localparam int SLOT_IW     = 4;
  localparam int ATTR_USED   = 15;
  localparam int HASH_W      = 18;
  localparam int ORDER_DEPTH = 4;
  localparam int REQUEST_W   = SLOT_IW + ADDR_W + ATTR_USED;
  localparam int ORDER_W     = 1 + WBIDX_W;

  // Work kinds are evict (0), write (1) and read (2), served round robin in
  // that order within each pseudo-channel.
  localparam logic [1:0] WORK_EVICT = 2'd0;
  localparam logic [1:0] WORK_READ  = 2'd2;

  // Each sector address is kept in the table as an 18-bit fold. Equal
  // sectors give equal folds, so the same-sector hold is never missed, and
  // two sectors of one set differ in the fold because the tag bits land on
  // distinct fold bits. A rare false match only delays a transfer until the
  // other one has its response.
  function automatic logic [HASH_W-1:0] sector_fold(input logic [ADDR_W-1:0] addr);
    return addr[17:0] ^ addr[35:18] ^ {11'b0, addr[42:36]};
  endfunction

  // ---------------------------------------------------------------
  // outstanding table, indexed by AXI ID

  logic [SLOTS-1:0]                  slot_busy;
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0]                  slot_evict;
  logic [SLOTS-1:0]                  slot_pc;
  logic [SLOTS-1:0][IDX_W-1:0]       slot_idx;
  logic [SLOTS-1:0][HASH_W-1:0]      slot_fold;
  logic [SLOTS-1:0]                  slot_free;

  // ---------------------------------------------------------------
  // pick one pending item

  logic [7:0][TQ_DEPTH-1:0]          work;
  logic [7:0]                        work_any;
  logic [7:0][TQ_DEPTH-1:0]          work_first;
  logic [7:0][IDX_W-1:0]             work_first_idx;
  logic [7:0]                        work_open;
  logic [TQ_DEPTH-1:0]               pick_vector;
  logic [IDX_W-1:0]                  pick_vector_idx;
  logic [1:0][TQ_DEPTH-1:0]          held_write;
  logic [1:0][TQ_DEPTH-1:0]          held_read;
  logic [2:0]                        last_category;
  logic [2:0]                        pick_category;
  logic                              pick_found;
  logic [3:0]                        category;
  logic                              slot_open_any;
  logic [SLOT_IW-1:0]                slot_open;
  logic                              pick_load;

  logic                              pick_valid;
  logic                              pick_pc;
  logic [IDX_W-1:0]                  pick_idx;
  logic [1:0]                        pick_kind;
  logic [SLOT_IW-1:0]                pick_slot;
  logic                              pick_grant;
  logic                              pick_write;
  logic [1:0]                        aw_count;
  logic [1:0]                        ar_count;
  logic [2:0]                        aw_reserved;
  logic [2:0]                        ar_reserved;
  logic                              aw_open;
  logic                              ar_open;

  logic [1:0][TQ_DEPTH-1:0]          pick_onehot;

  logic                              load_valid;
  logic                              load_pc;
  logic [IDX_W-1:0]                  load_idx;
  logic [1:0]                        load_kind;
  logic [SLOT_IW-1:0]                load_slot;
  logic [KEY_W-1:0]                  load_key;
  logic [1:0][KEY_W-1:0]             load_key_half;
  logic [TAG_W-1:0]                  load_victim_tag;
  payload_t                          load_payload;
  logic [ADDR_W-1:0]                 load_addr;
  logic                              load_write;
  logic [HASH_W-1:0]                 load_fold;

  logic                              enter_valid;
  logic                              enter_pc;
  logic [IDX_W-1:0]                  enter_idx;
  logic [1:0]                        enter_kind;
  logic                              enter_write;
  logic [SLOT_IW-1:0]                enter_slot;
  logic [ADDR_W-1:0]                 enter_addr;
  logic [ATTR_USED-1:0]              enter_attr;
  logic [HASH_W-1:0]                 enter_fold;
  logic [SLOTS-1:0]                  enter_match;

  logic                              issued_valid;
  logic                              issued_pc;
  logic [IDX_W-1:0]                  issued_idx;
  logic                              issued_write;
  logic                              issued_old_valid;
  logic                              issued_old_pc;
  logic [IDX_W-1:0]                  issued_old_idx;
  logic                              issued_old_write;

  // Categories 6 and 7 are never used. They pad the vectors to a power of
  // two so that a category index can never read past the end. Room in the
  // address queues only gates the category, so that the counts stay off the
  // wide vectors.
  always_comb begin
    work[7:6]      = '0;
    work_open[7:6] = '0;
    for (int p = 0; p < 2; p++) begin
      work[3*p]          = evict_pending[p] & ~held_write[p];
      work[3*p + 1]      = write_pending[p] & ~held_write[p];
      work[3*p + 2]      = read_pending[p] & ~held_read[p];
      work_open[3*p]     = aw_open;
      work_open[3*p + 1] = aw_open;
      work_open[3*p + 2] = ar_open;
    end
    for (int c = 0; c < 8; c++) begin
      work_any[c]       = |work[c] && work_open[c];
      work_first[c]     = work[c] & (~work[c] + TQ_DEPTH'(1));
      work_first_idx[c] = '0;
      for (int i = 0; i < TQ_DEPTH; i++) begin
        if (work_first[c][i]) begin
          work_first_idx[c] = work_first_idx[c] | IDX_W'(i);
        end
      end
    end

    // next category after the last one served
    pick_found    = 1'b0;
    pick_category = '0;
    for (int step = 1; step <= 6; step++) begin
      category = {1'b0, last_category} + 4'(step);
      if (category >= 4'd6) begin
        category = category - 4'd6;
      end
      if (!pick_found && work_any[category[2:0]]) begin
        pick_found    = 1'b1;
        pick_category = category[2:0];
      end
    end

    // lowest slot not in use
    slot_open_any = 1'b0;
    slot_open     = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_busy[k]) begin
        slot_open_any = 1'b1;
        slot_open     = SLOT_IW'(k);
      end
    end

    pick_load       = rst_n && pick_found && slot_open_any && (!pick_valid || pick_grant);
    pick_vector     = work_first[pick_category];
    pick_vector_idx = work_first_idx[pick_category];
  end

  // An entry stays masked from its pick until two cycles after its issue,
  // because the queue may clear the pending bit one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= '0;
      held_read  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < TQ_DEPTH; i++) begin
          if (pick_load && (pick_category == 3'(3*p + 2)) && work_first[3*p + 2][i]) begin
            held_read[p][i] <= 1'b1;
          end else if (issued_old_valid && !issued_old_write && issued_old_pc == p[0]
                       && issued_old_idx == IDX_W'(i)) begin
            held_read[p][i] <= 1'b0;
          end
          if (pick_load && ((pick_category == 3'(3*p) && work_first[3*p][i])
                            || (pick_category == 3'(3*p + 1) && work_first[3*p + 1][i]))) begin
            held_write[p][i] <= 1'b1;
          end else if (issued_old_valid && issued_old_write && issued_old_pc == p[0]
                       && issued_old_idx == IDX_W'(i)) begin
            held_write[p][i] <= 1'b0;
          end
        end
      end
    end
  end

  // A transfer takes its place in an address queue when it is picked, so
  // that the payload read never waits and a full queue of one direction
  // does not stop the other.
  assign pick_write  = pick_kind != WORK_READ;
  assign load_write  = load_kind != WORK_READ;
  assign aw_reserved = {1'b0, aw_count} + {2'b00, enter_valid && enter_write}
                       + {2'b00, load_valid && load_write} + {2'b00, pick_valid && pick_write};
  assign ar_reserved = {1'b0, ar_count} + {2'b00, enter_valid && !enter_write}
                       + {2'b00, load_valid && !load_write} + {2'b00, pick_valid && !pick_write};
  assign aw_open     = aw_reserved < 3'd2;
  assign ar_open     = ar_reserved < 3'd2;

  assign payload_idx        = pick_idx;
  assign payload_request[0] = rst_n && pick_valid && !pick_pc;
  assign payload_request[1] = rst_n && pick_valid && pick_pc;
  assign pick_grant         = |(payload_request & payload_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid    <= 1'b0;
      last_category <= 3'd5;
      load_valid    <= 1'b0;
      enter_valid   <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid    <= 1'b1;
        last_category <= pick_category;
      end else if (pick_grant) begin
        pick_valid <= 1'b0;
      end
      load_valid  <= pick_grant;
      enter_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_pc     <= pick_category >= 3'd3;
      pick_idx    <= pick_vector_idx;
      pick_kind   <= (pick_category >= 3'd3) ? 2'(pick_category - 3'd3) : pick_category[1:0];
      pick_slot   <= slot_open;
      pick_onehot <= {{TQ_DEPTH{pick_category >= 3'd3}} & pick_vector,
                      {TQ_DEPTH{pick_category < 3'd3}} & pick_vector};
    end
    load_pc         <= pick_pc;
    load_idx        <= pick_idx;
    load_kind       <= pick_kind;
    load_slot       <= pick_slot;
    load_victim_tag <= entry_victim_tag[pick_pc][pick_idx];
  end

  // Select the key with the one-hot pick. The key of a free entry comes
  // late from the allocation path, and an AND-OR keeps that short. Each
  // pseudo-channel's half is registered apart and the halves are joined
  // after the flops, which takes the last OR off that path.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [KEY_W-1:0] key;
      key = '0;
      for (int i = 0; i < TQ_DEPTH; i++) begin
        key = key | ({KEY_W{pick_onehot[p][i]}} & entry_key[p][i]);
      end
      load_key_half[p] <= key;
    end
  end

  assign load_key = load_key_half[0] | load_key_half[1];

  // Form the sector address from the payload. An eviction goes to the
  // victim's tag in the same set.
  assign load_payload = payload_rdata[load_pc];

  always_comb begin
    if (load_kind == WORK_EVICT) begin
      load_addr = {4'b0000, load_victim_tag, load_key, load_pc};
    end else begin
      load_addr = {load_payload.addr_high, load_key, load_pc};
    end
  end

  // The payload ID and the allocate attribute are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ID_W:0] payload_spare;
  assign payload_spare = {load_payload.id, load_payload.attr[ATTR_ALLOCATE]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the address and its fold after the payload RAM, then compare
  // with the table in the next cycle.
  assign load_fold = sector_fold(load_addr);

  always_ff @(posedge clk) begin
    enter_pc    <= load_pc;
    enter_idx   <= load_idx;
    enter_kind  <= load_kind;
    enter_write <= load_write;
    enter_slot  <= load_slot;
    enter_addr  <= load_addr;
    enter_attr  <= load_payload.attr[ATTR_USED-1:0];
    enter_fold  <= load_fold;
  end

  // Enter the transfer into the table and its address queue. It is held
  // there behind every outstanding transfer to the same sector. A slot
  // freed in this cycle no longer counts.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      enter_match[k] = slot_valid[k] && !slot_free[k] && (slot_fold[k] == enter_fold);
    end
  end

  assign issue_valid[0] = rst_n && enter_valid && !enter_pc;
  assign issue_valid[1] = rst_n && enter_valid && enter_pc;
  assign issue_idx      = enter_idx;
  assign issue_write    = enter_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid     <= 1'b0;
      issued_old_valid <= 1'b0;
    end else begin
      issued_valid     <= enter_valid;
      issued_old_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_pc        <= enter_pc;
    issued_idx       <= enter_idx;
    issued_write     <= enter_write;
    issued_old_pc    <= issued_pc;
    issued_old_idx   <= issued_idx;
    issued_old_write <= issued_write;
  end

  // ---------------------------------------------------------------
  // address channels

  logic [SLOT_IW-1:0]                aw_slot;
  logic [SLOT_IW-1:0]                ar_slot;
  logic [ADDR_W-1:0]                 aw_addr;
  logic [ADDR_W-1:0]                 ar_addr;
  logic [ATTR_USED-1:0]              aw_attr;
  logic [ATTR_USED-1:0]              ar_attr;
  logic                              aw_valid;
  logic                              ar_valid;
  logic                              aw_allow;
  logic                              aw_done;
  logic [SLOT_IW-1:0]                aw_done_slot;

  nk_axi_queue #(
    .WIDTH (REQUEST_W),
    .SLOTS (SLOTS)
  ) u_aw (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (enter_valid && enter_write),
    .push_data    ({enter_slot, enter_addr, enter_attr}),
    .push_blocked (enter_match),
    .slot_free    (slot_free),
    .allow        (aw_allow),
    .ready        (axi_awready),
    .valid        (aw_valid),
    .data         ({aw_slot, aw_addr, aw_attr}),
    .count        (aw_count)
  );

  nk_axi_queue #(
    .WIDTH (REQUEST_W),
    .SLOTS (SLOTS)
  ) u_ar (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (enter_valid && !enter_write),
    .push_data    ({enter_slot, enter_addr, enter_attr}),
    .push_blocked (enter_match),
    .slot_free    (slot_free),
    .allow        (1'b1),
    .ready        (axi_arready),
    .valid        (ar_valid),
    .data         ({ar_slot, ar_addr, ar_attr}),
    .count        (ar_count)
  );

  assign axi_awid     = aw_slot;
  assign axi_arid     = ar_slot;
  assign axi_awvalid  = aw_valid && rst_n;
  assign axi_awaddr   = {aw_addr, 5'b00000};
  assign axi_awlen    = 8'd0;
  assign axi_awsize   = 3'd5;
  assign axi_awburst  = 2'b01;
  assign axi_awlock   = 1'b0;
  assign axi_awcache  = aw_attr[ATTR_CACHE_LO +: 4];
  assign axi_awprot   = aw_attr[ATTR_PROT_LO +: 3];
  assign axi_awqos    = aw_attr[ATTR_QOS_LO +: 4];
  assign axi_awregion = aw_attr[ATTR_REGION_LO +: 4];

  assign axi_arvalid  = ar_valid && rst_n;
  assign axi_araddr   = {ar_addr, 5'b00000};
  assign axi_arlen    = 8'd0;
  assign axi_arsize   = 3'd5;
  assign axi_arburst  = 2'b01;
  assign axi_arlock   = 1'b0;
  assign axi_arcache  = ar_attr[ATTR_CACHE_LO +: 4];
  assign axi_arprot   = ar_attr[ATTR_PROT_LO +: 3];
  assign axi_arqos    = ar_attr[ATTR_QOS_LO +: 4];
  assign axi_arregion = ar_attr[ATTR_REGION_LO +: 4];

  // Register the AW handshake. Its write enters the W order one cycle
  // later, so awready only sets a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_done <= 1'b0;
    end else begin
      aw_done <= aw_valid && axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    aw_done_slot <= aw_slot;
  end

  // ---------------------------------------------------------------
  // write data, in AW order

  logic                              order_push;
  logic [ORDER_W-1:0]                order_push_data;
  logic                              order_pop;
  logic                              order_head_valid;
  logic [ORDER_W-1:0]                order_head;
  logic                              order_head_evict;
  logic [WBIDX_W-1:0]                order_head_sector;
  logic [2:0]                        order_count;
  logic                              w_room;
  logic                              w_read_valid;
  logic                              w_read_pc;
  logic [IDX_W-1:0]                  w_read_idx;
  logic                              w_read_evict;
  logic [MASK_W-1:0]                 w_strobe;
  logic                              w_pop;
  logic                              axi_wvalid_q;

  // The order queue holds the write-buffer index itself, so that the
  // sector read starts from flops.
  assign order_push      = aw_done;
  assign order_push_data = {slot_evict[aw_done_slot], slot_pc[aw_done_slot], slot_idx[aw_done_slot]};

  nk_wb_fifo #(
    .WIDTH (ORDER_W),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (order_push),
    .push_data  (order_push_data),
    .pop        (order_pop),
    .head_valid (order_head_valid),
    .head_data  (order_head),
    .count      (order_count)
  );

  assign {order_head_evict, order_head_sector} = order_head;

  // AW waits while four writes wait for their W, counting the one in the
  // channel register and the one just accepted. W carries at most a beat
  // every second cycle, so AW running further ahead would gain nothing.
  assign aw_allow = (order_count + {2'b00, aw_done} + {2'b00, aw_valid}) < 3'(ORDER_DEPTH);

  // Read the sector only when the W register is free and no read is on its
  // way. Data comes back from the write buffer one cycle after the
  // handshake, and the order queue pops then, so the read ready only sets
  // a flop.
  assign w_room        = !axi_wvalid_q && !w_read_valid;
  assign wb_read_valid = rst_n && order_head_valid && w_room;
  assign wb_read_idx   = order_head_sector;
  assign order_pop     = w_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_read_valid <= 1'b0;
    end else begin
      w_read_valid <= wb_read_valid && wb_read_ready;
    end
  end

  always_ff @(posedge clk) begin
    w_read_pc    <= wb_read_idx[IDX_W];
    w_read_idx   <= wb_read_idx[IDX_W-1:0];
    w_read_evict <= order_head_evict;
  end

  assign w_strobe       = w_read_evict ? '1 : wb_rmask;
  assign wsent_valid[0] = rst_n && w_read_valid && !w_read_pc;
  assign wsent_valid[1] = rst_n && w_read_valid && w_read_pc;
  assign wsent_idx      = w_read_idx;
  assign w_pop          = axi_wvalid && axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid_q <= 1'b0;
    end else if (wb_rdata_valid) begin
      axi_wvalid_q <= 1'b1;
    end else if (w_pop) begin
      axi_wvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_rdata_valid) begin
      axi_wdata <= wb_rdata;
      axi_wstrb <= w_strobe;
    end
  end

  assign axi_wvalid = axi_wvalid_q && rst_n;
  assign axi_wlast  = 1'b1;

  // ---------------------------------------------------------------
  // responses

  logic                              b_hold_valid;
  logic [SLOT_IW-1:0]                b_hold_slot;
  logic [1:0]                        b_hold_resp;
  logic                              r_full;
  logic [SLOTS-1:0]                  r_select;
  logic [1:0]                        r_hold_resp;
  logic                              landing_valid;
  logic [SLOTS-1:0]                  landing_select;
  logic                              landing_pc;
  logic [IDX_W-1:0]                  landing_idx;
  logic [1:0]                        landing_resp;
  logic                              r_done;

  assign axi_bready = rst_n;
  assign axi_rready = rst_n && !r_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_hold_valid  <= 1'b0;
      r_full        <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      b_hold_valid <= axi_bvalid;
      if (axi_rvalid && axi_rready) begin
        r_full <= 1'b1;
      end else if (land_valid && land_ready) begin
        r_full <= 1'b0;
      end
      if (land_valid && land_ready) begin
        landing_valid <= 1'b1;
      end else if (land_done) begin
        landing_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    b_hold_slot <= axi_bid;
    b_hold_resp <= axi_bresp;
    if (axi_rvalid && axi_rready) begin
      r_select    <= SLOTS'(1) << axi_rid;
      r_hold_resp <= axi_rresp;
      land_data   <= axi_rdata;
    end
  end

  // Follow the R register until its beat has landed. A new beat can only
  // land after land_done, so the landing ready never reaches these flops.
  always_ff @(posedge clk) begin
    if (!landing_valid || r_done) begin
      landing_select <= r_select;
      landing_pc     <= land_idx[IDX_W];
      landing_idx    <= land_idx[IDX_W-1:0];
      landing_resp   <= r_hold_resp;
    end
  end

  // A single beat always carries rlast.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rlast_spare;
  assign rlast_spare = axi_rlast;
  /* verilator lint_on UNUSEDSIGNAL */

  // Look up the sector with the one-hot ID, which is shorter than a mux
  // tree in front of the write-buffer arbiter.
  assign land_valid = rst_n && r_full;

  always_comb begin
    land_idx = '0;
    for (int k = 0; k < SLOTS; k++) begin
      land_idx = land_idx | ({WBIDX_W{r_select[k]}} & {slot_pc[k], slot_idx[k]});
    end
  end

  assign b_valid[0] = rst_n && b_hold_valid && !slot_pc[b_hold_slot];
  assign b_valid[1] = rst_n && b_hold_valid && slot_pc[b_hold_slot];
  assign b_idx      = slot_idx[b_hold_slot];
  assign b_resp     = b_hold_resp;

  assign r_done     = landing_valid && land_done;
  assign r_valid[0] = rst_n && r_done && !landing_pc;
  assign r_valid[1] = rst_n && r_done && landing_pc;
  assign r_idx      = landing_idx;
  assign r_resp     = landing_resp;

  // ---------------------------------------------------------------
  // table update

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_free[k] = (b_hold_valid && b_hold_slot == SLOT_IW'(k))
                     || (r_done && landing_select[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (pick_load && slot_open == SLOT_IW'(k)) begin
          slot_busy[k] <= 1'b1;
        end else if (slot_free[k]) begin
          slot_busy[k] <= 1'b0;
        end
        if (enter_valid && enter_slot == SLOT_IW'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (slot_free[k]) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (enter_valid && enter_slot == SLOT_IW'(k)) begin
        slot_evict[k] <= enter_kind == WORK_EVICT;
        slot_pc[k]    <= enter_pc;
        slot_idx[k]   <= enter_idx;
        slot_fold[k]  <= enter_fold;
      end
    end
  end

endmodule
