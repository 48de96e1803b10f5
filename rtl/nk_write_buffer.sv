// Write buffer
module nk_write_buffer
  import nk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // C3 stores
  input  logic                     store_a_valid,
  input  logic [WBIDX_W-1:0]       store_a_idx,
  input  logic [SECTOR_W-1:0]      store_a_data,
  input  logic [MASK_W-1:0]        store_a_mask,
  input  logic                     store_b_valid,
  input  logic [WBIDX_W-1:0]       store_b_idx,
  input  logic [SECTOR_W-1:0]      store_b_data,

  // DFI read data landing
  input  logic [1:0]               land_valid,
  output logic [1:0]               land_ready,
  input  logic [1:0][IDX_W-1:0]    land_idx,
  input  logic [1:0][SECTOR_W-1:0] land_data,
  input  logic [1:0]               land_merge,
  output logic [1:0]               land_done_valid,
  output logic [1:0][IDX_W-1:0]    land_done_idx,

  // DFI write data
  input  logic [1:0]               dfi_read_valid,
  output logic [1:0]               dfi_read_ready,
  input  logic [1:0][IDX_W-1:0]    dfi_read_idx,
  output logic [1:0]               dfi_wdata_valid,
  input  logic [1:0]               dfi_wdata_ready,
  output logic [1:0][SECTOR_W-1:0] dfi_wdata,

  // AXI4 read data landing
  input  logic                     axi_land_valid,
  output logic                     axi_land_ready,
  input  logic [WBIDX_W-1:0]       axi_land_idx,
  input  logic [SECTOR_W-1:0]      axi_land_data,
  output logic                     axi_land_done,

  // AXI4 write data
  input  logic                     axi_read_valid,
  output logic                     axi_read_ready,
  input  logic [WBIDX_W-1:0]       axi_read_idx,
  output logic                     axi_rdata_valid,
  output logic [SECTOR_W-1:0]      axi_rdata,
  output logic [MASK_W-1:0]        axi_rmask,

  // L2 response data
  input  logic                     rsp_read_valid,
  output logic                     rsp_read_ready,
  input  logic [WBIDX_W-1:0]       rsp_read_idx,
  output logic                     rsp_rdata_valid,
  output logic [SECTOR_W-1:0]      rsp_rdata
);

  localparam int FIFO_DEPTH = 2;

  typedef enum logic [1:0] {
    MERGE_IDLE  = 2'd0,
    MERGE_WAIT  = 2'd1,
    MERGE_WRITE = 2'd2
  } merge_state_t;

  merge_state_t [1:0]          merge_state;
  logic                        merge_turn;

  logic [1:0]                  store_a_here;
  logic [1:0]                  store_b_here;
  logic [1:0]                  axi_land_here;
  logic [1:0]                  axi_read_here;
  logic [1:0]                  rsp_read_here;

  logic [1:0]                  port_busy;
  logic [1:0]                  merge_candidate;
  logic [1:0]                  merge_read_grant;
  logic [1:0]                  merge_write_grant;
  logic [1:0]                  land_write_grant;
  logic [1:0]                  dfi_read_grant;
  logic                        axi_land_grant;
  logic [1:0]                  axi_land_write;
  logic                        axi_read_grant;
  logic                        rsp_read_grant;
  logic                        mask_busy;

  logic [1:0]                  ram_enable;
  logic [1:0]                  ram_write;
  logic [1:0][IDX_W-1:0]       ram_address;
  logic [1:0][SECTOR_W-1:0]    ram_write_data;
  logic [1:0][SECTOR_W-1:0]    ram_read_data;
  logic [1:0][SECTOR_W-1:0]    keep_stored;

  logic                        mask_enable;
  logic [WBIDX_W-1:0]          mask_address;
  logic [63:0]                 mask_read_data;

  logic [1:0]                  read_to_fifo;
  logic [1:0]                  read_to_capture;
  logic [1:0]                  mask_to_capture;
  logic [1:0][SECTOR_W-1:0]    capture;
  logic [1:0][MASK_W-1:0]      capture_mask;

  logic                        axi_read_sent;
  logic                        axi_read_pc;
  logic                        axi_out_pc;
  logic                        rsp_read_sent;
  logic                        rsp_read_pc;
  logic                        rsp_out_pc;

  logic [1:0]                  fifo_head_valid;
  logic [1:0][1:0]             fifo_count;
  logic [1:0]                  fifo_pop;
  logic [1:0]                  fifo_room;

  // requests by data RAM
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      store_a_here[p]  = store_a_valid && (store_a_idx[IDX_W] == p[0]);
      store_b_here[p]  = store_b_valid && (store_b_idx[IDX_W] == p[0]);
      axi_land_here[p] = axi_land_valid && (axi_land_idx[IDX_W] == p[0]);
      axi_read_here[p] = axi_read_idx[IDX_W] == p[0];
      rsp_read_here[p] = rsp_read_idx[IDX_W] == p[0];
      fifo_pop[p]      = fifo_head_valid[p] && dfi_wdata_ready[p];
      fifo_room[p]     = ({1'b0, fifo_count[p]} + {2'b00, read_to_fifo[p]} - {2'b00, fifo_pop[p]}) < 3'(FIFO_DEPTH);
    end
  end

  // Arbitrate each data RAM and the mask RAM in priority order. A merge
  // needs its data RAM and the mask RAM in one cycle. While a merge holds
  // its capture register, reads that return through it are not granted.
  // Only dfi_read_ready is given without a request, because the scheduler
  // picks with it.
  always_comb begin
    mask_busy = !rst_n || store_a_valid;
    for (int p = 0; p < 2; p++) begin
      port_busy[p]         = !rst_n || store_a_here[p] || store_b_here[p];
      merge_write_grant[p] = land_valid[p] && (merge_state[p] == MERGE_WRITE) && !port_busy[p];
      land_ready[p]        = land_valid[p]
                             && (merge_write_grant[p]
                                 || ((merge_state[p] == MERGE_IDLE) && !land_merge[p] && !port_busy[p]));
      land_write_grant[p]  = land_valid[p] && !land_merge[p] && land_ready[p];
      merge_candidate[p]   = land_valid[p] && land_merge[p]
                             && (merge_state[p] == MERGE_IDLE) && !port_busy[p];
      port_busy[p]         = port_busy[p] || (merge_state[p] == MERGE_WRITE) || land_write_grant[p];
    end

    merge_read_grant[0] = merge_candidate[0] && !mask_busy && !(merge_candidate[1] && merge_turn);
    merge_read_grant[1] = merge_candidate[1] && !mask_busy && !(merge_candidate[0] && !merge_turn);
    mask_busy           = mask_busy || merge_read_grant[0] || merge_read_grant[1];

    for (int p = 0; p < 2; p++) begin
      port_busy[p]      = port_busy[p] || merge_read_grant[p];
      dfi_read_ready[p] = !port_busy[p] && fifo_room[p];
      dfi_read_grant[p] = dfi_read_valid[p] && dfi_read_ready[p];
      port_busy[p]      = port_busy[p] || dfi_read_grant[p];
    end

    axi_land_ready = axi_land_valid && !port_busy[axi_land_idx[IDX_W]];
    axi_land_grant = axi_land_valid && axi_land_ready;
    for (int p = 0; p < 2; p++) begin
      axi_land_write[p] = axi_land_grant && axi_land_here[p];
      port_busy[p]      = port_busy[p] || axi_land_write[p];
    end

    axi_read_ready = axi_read_valid && !port_busy[axi_read_idx[IDX_W]] && !mask_busy
                     && (merge_state[axi_read_idx[IDX_W]] == MERGE_IDLE);
    axi_read_grant = axi_read_valid && axi_read_ready;
    for (int p = 0; p < 2; p++) begin
      port_busy[p] = port_busy[p] || (axi_read_grant && axi_read_here[p]);
    end

    rsp_read_ready = rsp_read_valid && !port_busy[rsp_read_idx[IDX_W]]
                     && (merge_state[rsp_read_idx[IDX_W]] == MERGE_IDLE);
    rsp_read_grant = rsp_read_valid && rsp_read_ready;
  end

  // Drive the data RAMs. A merge keeps the stored bytes where the mask bit is
  // set and writes the landed bytes elsewhere, so a plain landing is a merge
  // with an empty mask.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < MASK_W; b++) begin
        keep_stored[p][8*b +: 8] = {8{merge_write_grant[p] && capture_mask[p][b]}};
      end

      ram_enable[p] = port_busy[p] || (rsp_read_grant && rsp_read_here[p]);
      ram_write[p]  = store_a_here[p] || store_b_here[p] || merge_write_grant[p]
                      || land_write_grant[p] || axi_land_write[p];

      if (store_a_here[p]) begin
        ram_address[p]    = store_a_idx[IDX_W-1:0];
        ram_write_data[p] = store_a_data;
      end else if (store_b_here[p]) begin
        ram_address[p]    = store_b_idx[IDX_W-1:0];
        ram_write_data[p] = store_b_data;
      end else if (merge_write_grant[p] || land_write_grant[p] || merge_read_grant[p]) begin
        ram_address[p]    = land_idx[p];
        ram_write_data[p] = (land_data[p] & ~keep_stored[p]) | (capture[p] & keep_stored[p]);
      end else if (dfi_read_grant[p]) begin
        ram_address[p]    = dfi_read_idx[p];
        ram_write_data[p] = axi_land_data;
      end else if (axi_land_write[p]) begin
        ram_address[p]    = axi_land_idx[IDX_W-1:0];
        ram_write_data[p] = axi_land_data;
      end else if (axi_read_grant && axi_read_here[p]) begin
        ram_address[p]    = axi_read_idx[IDX_W-1:0];
        ram_write_data[p] = axi_land_data;
      end else begin
        ram_address[p]    = rsp_read_idx[IDX_W-1:0];
        ram_write_data[p] = axi_land_data;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_data
    nk_ram_64x256 u_ram (
      .clk        (clk),
      .enable     (ram_enable[p]),
      .write      (ram_write[p]),
      .address    (ram_address[p]),
      .write_data (ram_write_data[p]),
      .read_data  (ram_read_data[p])
    );
  end

  // Drive the mask RAM
  always_comb begin
    mask_enable = store_a_valid || merge_read_grant[0] || merge_read_grant[1] || axi_read_grant;
    if (store_a_valid) begin
      mask_address = store_a_idx;
    end else if (merge_read_grant[0]) begin
      mask_address = {1'b0, land_idx[0]};
    end else if (merge_read_grant[1]) begin
      mask_address = {1'b1, land_idx[1]};
    end else begin
      mask_address = axi_read_idx;
    end
  end

  nk_ram_128x64 u_mask (
    .clk        (clk),
    .enable     (mask_enable),
    .write      (store_a_valid),
    .address    (mask_address),
    .write_data ({32'b0, store_a_mask}),
    .read_data  (mask_read_data)
  );

  // The mask RAM row is 64 bits wide and only the low 32 carry a mask.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:MASK_W] mask_spare;
  assign mask_spare = mask_read_data[63:MASK_W];
  /* verilator lint_on UNUSEDSIGNAL */

  // track where each read returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_to_fifo    <= '0;
      read_to_capture <= '0;
      mask_to_capture <= '0;
      axi_read_sent   <= 1'b0;
      rsp_read_sent   <= 1'b0;
      axi_rdata_valid <= 1'b0;
      rsp_rdata_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        read_to_fifo[p]    <= dfi_read_grant[p];
        read_to_capture[p] <= merge_read_grant[p] || (axi_read_grant && axi_read_here[p])
                              || (rsp_read_grant && rsp_read_here[p]);
        mask_to_capture[p] <= merge_read_grant[p] || (axi_read_grant && axi_read_here[p]);
      end
      axi_read_sent   <= axi_read_grant;
      rsp_read_sent   <= rsp_read_grant;
      axi_rdata_valid <= axi_read_sent;
      rsp_rdata_valid <= rsp_read_sent;
    end
  end

  always_ff @(posedge clk) begin
    axi_read_pc <= axi_read_idx[IDX_W];
    rsp_read_pc <= rsp_read_idx[IDX_W];
    axi_out_pc  <= axi_read_pc;
    rsp_out_pc  <= rsp_read_pc;
  end

  // capture RAM outputs
  for (genvar p = 0; p < 2; p++) begin : g_capture
    always_ff @(posedge clk) begin
      if (read_to_capture[p]) begin
        capture[p] <= ram_read_data[p];
      end
      if (mask_to_capture[p]) begin
        capture_mask[p] <= mask_read_data[MASK_W-1:0];
      end
    end
  end

  // AXI4 and response reads return two cycles after the handshake
  assign axi_rdata = capture[axi_out_pc];
  assign axi_rmask = capture_mask[axi_out_pc];
  assign rsp_rdata = capture[rsp_out_pc];

  // merge sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state <= {MERGE_IDLE, MERGE_IDLE};
      merge_turn  <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        case (merge_state[p])
          MERGE_IDLE: begin
            if (merge_read_grant[p]) begin
              merge_state[p] <= MERGE_WAIT;
            end
          end
          MERGE_WAIT: begin
            merge_state[p] <= MERGE_WRITE;
          end
          MERGE_WRITE: begin
            if (merge_write_grant[p]) begin
              merge_state[p] <= MERGE_IDLE;
            end
          end
          default: begin
            merge_state[p] <= MERGE_IDLE;
          end
        endcase
      end
      if (merge_read_grant[0]) begin
        merge_turn <= 1'b1;
      end else if (merge_read_grant[1]) begin
        merge_turn <= 1'b0;
      end
    end
  end

  // landing done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_done_valid <= '0;
      axi_land_done   <= 1'b0;
    end else begin
      land_done_valid <= land_valid & land_ready;
      axi_land_done   <= axi_land_grant;
    end
  end

  always_ff @(posedge clk) begin
    land_done_idx <= land_idx;
  end

  // DFI write data queues. A place freed by this cycle's pop counts at
  // once, so two places keep up with one read a cycle.
  for (genvar p = 0; p < 2; p++) begin : g_dfi
    nk_wb_fifo #(
      .WIDTH (SECTOR_W),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (read_to_fifo[p]),
      .push_data  (ram_read_data[p]),
      .pop        (fifo_pop[p]),
      .head_valid (fifo_head_valid[p]),
      .head_data  (dfi_wdata[p]),
      .count      (fifo_count[p])
    );

    assign dfi_wdata_valid[p] = fifo_head_valid[p] && rst_n;
  end

endmodule
