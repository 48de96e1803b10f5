// Request ingress
module nk_ingress
  import nk_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // L2 request port
  input  logic            l2_req_valid,
  output logic            l2_req_ready,
  input  logic            l2_req_opcode,
  input  logic [19:0]     l2_req_id,
  input  logic [42:0]     l2_req_addr,
  input  logic [15:0]     l2_req_attr,
  input  logic [255:0]    l2_req_wdata,
  input  logic [31:0]     l2_req_wstrb,

  // C0 to the tag path
  output logic            c0_valid,
  output request_t        c0_request,
  input  logic            c0_take,
  input  logic            wdata_pop,
  output logic [255:0]    wdata_head,
  output logic [31:0]     wstrb_head,
  output logic [1:0]      queue_room,

  // ready rule
  input  logic [1:0][6:0] queue_free,
  input  logic [1:0][6:0] tag_claim,
  input  logic            init_done
);

  // Four places are enough. The skid fills only while C1 holds, and then
  // C2 gets no new write, so at most four of skid, C0, C1, C2 and C3 hold a
  // write at a clock edge, and a push into four held writes meets the pop
  // of the write in C3.
  localparam int WDATA_DEPTH = 4;

  // entries that a request in C0 can claim in queue q
  function automatic logic [7:0] request_claim(input logic [3:0] high, input logic [3:0] row_top,
                                               input logic pc, input logic q);
    if (pc == q) begin
      return 8'd1;
    end
    if (high == 4'd0 && row_top != 4'hf) begin
      return 8'd2;
    end
    return 8'd0;
  endfunction

  logic     ready;
  logic     accept;
  logic     head_valid;
  logic     head_free;
  logic     skid_valid;
  logic     skid_valid_next;
  request_t skid_request;
  request_t head_request;
  logic [3:1] port_mask_rest;
  logic [3:1] skid_mask_rest;
  logic [3:1] head_mask_rest;
  request_t port_request;

  // take the request at the port
  assign accept       = l2_req_valid && ready;
  assign l2_req_ready = ready && rst_n;
  assign c0_valid     = head_valid && rst_n;

  always_comb begin
    port_request.write     = l2_req_opcode;
    port_request.id        = l2_req_id;
    port_request.addr      = l2_req_addr;
    port_request.attr      = l2_req_attr;
    port_request.mask_full = !l2_req_opcode || (&l2_req_wstrb[7:0]);
    for (int part = 1; part < 4; part++) begin
      port_mask_rest[part] = !l2_req_opcode || (&l2_req_wstrb[8*part +: 8]);
    end
  end

  // The full-mask test is registered in four parts, one for each eight
  // strobes, and ANDed after the C0 register. The whole test ahead of the
  // register ended the worst input path.
  always_comb begin
    c0_request           = head_request;
    c0_request.mask_full = head_request.mask_full && (&head_mask_rest);
  end

  // The ready output is a register, so a request accepted while C0 waits for
  // C1 goes to a skid place. Ready stays high at one request per cycle.
  assign head_free       = !head_valid || c0_take;
  assign skid_valid_next = head_free ? (skid_valid && accept) : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Load the request registers whenever ready is high, valid or not, to keep
  // the late l2_req_valid off their enables. The skid is empty while ready,
  // so its gate takes the ready register alone. The head loads through an
  // enable and not a clock gate, because the take from C1 comes too late for
  // a gate's enable.
  logic head_load;
  logic skid_clk;

  assign head_load = head_free && (skid_valid || ready);

  nk_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_request   <= skid_valid ? skid_request : port_request;
      head_mask_rest <= skid_valid ? skid_mask_rest : port_mask_rest;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_request   <= port_request;
    skid_mask_rest <= port_mask_rest;
  end

  // count the claims on each queue
  logic [1:0]       room;
  logic [1:0]       init_room;
  logic [1:0][7:0]  claims;

  // The request that may be accepted in this cycle is always counted (two
  // entries), to keep l2_req_valid out of the comparison.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      claims[q] = {1'b0, tag_claim[q]} + 8'd5;
      if (head_valid) begin
        claims[q] = claims[q] + request_claim(c0_request.addr[42:39], c0_request.addr[24:21],
                                              c0_request.addr[0], q[0]);
      end
      if (skid_valid) begin
        claims[q] = claims[q] + request_claim(skid_request.addr[42:39], skid_request.addr[24:21],
                                              skid_request.addr[0], q[0]);
      end
      room[q] = {1'b0, queue_free[q]} > claims[q];
    end
  end

  // work out ready for either outcome of the handshake
  logic ready_taken;
  logic ready_idle;

  assign ready_taken = init_done && head_free && !skid_valid && (&room);
  assign ready_idle  = init_done && (head_free || !skid_valid) && (&room);

  // register ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready     <= 1'b0;
      init_room <= '0;
    end else begin
      ready     <= accept ? ready_taken : ready_idle;
      init_room <= room;
    end
  end

  // ---------------------------------------------------------------
  // write-data FIFO
  logic [WDATA_DEPTH-1:0] write_slot;
  logic [WDATA_DEPTH-1:0] read_slot;
  logic                   push;
  logic [WDATA_DEPTH-1:0][287:0] entry;
  logic [287:0]           head;

  assign push = accept && l2_req_opcode;

  // rotate the one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= WDATA_DEPTH'(1);
      read_slot  <= WDATA_DEPTH'(1);
    end else begin
      if (push) begin
        write_slot <= {write_slot[WDATA_DEPTH-2:0], write_slot[WDATA_DEPTH-1]};
      end
      if (wdata_pop) begin
        read_slot <= {read_slot[WDATA_DEPTH-2:0], read_slot[WDATA_DEPTH-1]};
      end
    end
  end

  // store through gated clocks
  for (genvar i = 0; i < WDATA_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [287:0] data;

    nk_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {l2_req_wstrb, l2_req_wdata};
    end

    assign entry[i] = data;
  end

  // read the head
  always_comb begin
    head = '0;
    for (int i = 0; i < WDATA_DEPTH; i++) begin
      if (read_slot[i]) begin
        head = entry[i];
      end
    end
  end

  assign wdata_head = head[255:0];
  assign wstrb_head = head[287:256];
  assign queue_room = init_room;

endmodule
