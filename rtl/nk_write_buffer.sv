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

  // An AXI4 read that has waited 2^(AGE_W-1) cycles outranks landings and
  // DFI reads on its RAM.
  localparam int AGE_W = 5;

  logic [1:0]                  merge_held;
  logic                        merge_turn;
  logic [1:0]                  dfi_held;
  logic [1:0]                  dfi_move;
  logic [1:0]                  dfi_out_valid;

  logic [1:0]                  store_a_here;
  logic [1:0]                  store_b_here;
  logic [1:0]                  axi_land_here;
  logic [1:0]                  axi_read_here;
  logic [1:0]                  rsp_read_here;

  logic [AGE_W-1:0]            axi_read_age;
  logic                        axi_read_old;
  logic                        rsp_read_old;
  logic [1:0]                  old_read_here;
  logic [1:0]                  old_read_first;

  logic [1:0]                  port_busy;
  logic [1:0]                  output_free;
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
  logic                        mask_output_free;

  logic [1:0]                  ram_enable;
  logic [1:0]                  ram_write;
  logic [1:0][IDX_W-1:0]       ram_address;
  logic [1:0][SECTOR_W-1:0]    ram_write_data;
  logic [1:0][SECTOR_W-1:0]    ram_read_data;
  logic [1:0][SECTOR_W-1:0]    keep_stored;

  logic                        mask_enable;
  logic [WBIDX_W-1:0]          mask_address;
  logic [63:0]                 mask_read_data;

  logic                        axi_out_pc;
  logic                        rsp_out_pc;

  // requests by data RAM
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      store_a_here[p]  = store_a_valid && (store_a_idx[IDX_W] == p[0]);
      store_b_here[p]  = store_b_valid && (store_b_idx[IDX_W] == p[0]);
      axi_land_here[p] = axi_land_valid && (axi_land_idx[IDX_W] == p[0]);
      axi_read_here[p] = axi_read_idx[IDX_W] == p[0];
      rsp_read_here[p] = rsp_read_idx[IDX_W] == p[0];
      old_read_here[p] = (axi_read_old && axi_read_here[p]) || (rsp_read_old && rsp_read_here[p]);
      dfi_move[p]      = dfi_held[p] && (!dfi_out_valid[p] || dfi_wdata_ready[p]);
    end
  end

  // A RAM output that still holds a merge's stored sector or DFI data not
  // yet moved out must not be overwritten by another read. The mask RAM
  // output likewise holds the mask of each waiting merge. Writes leave a
  // RAM output unchanged, so stores go on meanwhile.
  always_comb begin
    mask_output_free = 1'b1;
    for (int p = 0; p < 2; p++) begin
      output_free[p]   = !merge_held[p] && !(dfi_held[p] && !dfi_move[p]);
      mask_output_free = mask_output_free && !merge_held[p];
    end
  end

  // An aged read goes ahead of landings and DFI reads on its RAM. It holds
  // back a write only while nothing else stops it, so that a landing still
  // goes ahead while the RAM output waits for the DFI side. A waiting merge
  // likewise keeps DFI reads off its RAM until the RAM output is free.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      old_read_first[p] = output_free[p]
                          && ((axi_read_old && axi_read_here[p] && mask_output_free && !store_a_valid)
                              || (rsp_read_old && rsp_read_here[p]));
    end
  end

  // Arbitrate each data RAM and the mask RAM in priority order. A merge
  // needs its data RAM and the mask RAM in one cycle, then writes back as
  // soon as its data RAM is free. Only dfi_read_ready is given without a
  // request, because the scheduler picks with it.
  always_comb begin
    mask_busy = !rst_n || store_a_valid;
    for (int p = 0; p < 2; p++) begin
      port_busy[p]         = !rst_n || store_a_here[p] || store_b_here[p];
      merge_write_grant[p] = land_valid[p] && merge_held[p] && !port_busy[p];
      land_ready[p]        = land_valid[p]
                             && (merge_write_grant[p]
                                 || (!merge_held[p] && !land_merge[p] && !port_busy[p]
                                     && !old_read_first[p]));
      land_write_grant[p]  = land_valid[p] && !land_merge[p] && land_ready[p];
      merge_candidate[p]   = land_valid[p] && land_merge[p] && !merge_held[p] && !port_busy[p]
                             && output_free[p] && !old_read_here[p] && !axi_read_old;
      port_busy[p]         = port_busy[p] || merge_write_grant[p] || land_write_grant[p];
    end

    merge_read_grant[0] = merge_candidate[0] && !mask_busy && mask_output_free
                          && !(merge_candidate[1] && merge_turn);
    merge_read_grant[1] = merge_candidate[1] && !mask_busy && mask_output_free
                          && !(merge_candidate[0] && !merge_turn);
    mask_busy           = mask_busy || merge_read_grant[0] || merge_read_grant[1];

    for (int p = 0; p < 2; p++) begin
      port_busy[p]      = port_busy[p] || merge_read_grant[p];
      dfi_read_ready[p] = !port_busy[p] && output_free[p] && !old_read_here[p]
                          && !(land_valid[p] && land_merge[p]);
      dfi_read_grant[p] = dfi_read_valid[p] && dfi_read_ready[p];
      port_busy[p]      = port_busy[p] || dfi_read_grant[p];
    end

    axi_land_ready = axi_land_valid && !port_busy[axi_land_idx[IDX_W]] && !old_read_first[axi_land_idx[IDX_W]];
    axi_land_grant = axi_land_valid && axi_land_ready;
    for (int p = 0; p < 2; p++) begin
      axi_land_write[p] = axi_land_grant && axi_land_here[p];
      port_busy[p]      = port_busy[p] || axi_land_write[p];
    end

    axi_read_ready = axi_read_valid && !port_busy[axi_read_idx[IDX_W]] && output_free[axi_read_idx[IDX_W]]
                     && !mask_busy && mask_output_free;
    axi_read_grant = axi_read_valid && axi_read_ready;
    for (int p = 0; p < 2; p++) begin
      port_busy[p] = port_busy[p] || (axi_read_grant && axi_read_here[p]);
    end

    // A response read outranks everything on its RAM but the stores and an
    // AXI4 read. It is written out flat, because the chain of grants above
    // is far deeper than the few terms that can stop it.
    rsp_read_ready = rsp_read_valid && rst_n && output_free[rsp_read_idx[IDX_W]]
                     && !store_a_here[rsp_read_idx[IDX_W]] && !store_b_here[rsp_read_idx[IDX_W]]
                     && !(axi_read_valid && axi_read_here[rsp_read_idx[IDX_W]] && !store_a_valid
                          && mask_output_free && !merge_candidate[!rsp_read_idx[IDX_W]]);
    rsp_read_grant = rsp_read_valid && rsp_read_ready;
  end

  // Drive the data RAMs. A merge keeps the stored bytes, still held at the
  // RAM output, where the mask bit is set and writes the landed bytes
  // elsewhere, so a plain landing is a merge with an empty mask.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < MASK_W; b++) begin
        keep_stored[p][8*b +: 8] = {8{land_merge[p] && mask_read_data[b]}};
      end

      ram_enable[p] = port_busy[p] || (rsp_read_grant && rsp_read_here[p]);
      ram_write[p]  = store_a_here[p] || store_b_here[p] || merge_write_grant[p]
                      || land_write_grant[p] || axi_land_write[p];

      // At most one access is granted per RAM, so the address is an OR of
      // the granted sources. A landing that can write on this RAM always
      // wins over an AXI4 landing, so its request selects the write data.
      // Read cycles ignore the write data.
      ram_address[p] = ({IDX_W{store_a_here[p]}} & store_a_idx[IDX_W-1:0])
                       | ({IDX_W{store_b_here[p]}} & store_b_idx[IDX_W-1:0])
                       | ({IDX_W{merge_write_grant[p] || land_write_grant[p] || merge_read_grant[p]}} & land_idx[p])
                       | ({IDX_W{dfi_read_grant[p]}} & dfi_read_idx[p])
                       | ({IDX_W{axi_land_write[p]}} & axi_land_idx[IDX_W-1:0])
                       | ({IDX_W{axi_read_grant && axi_read_here[p]}} & axi_read_idx[IDX_W-1:0])
                       | ({IDX_W{rsp_read_grant && rsp_read_here[p]}} & rsp_read_idx[IDX_W-1:0]);

      if (store_a_here[p]) begin
        ram_write_data[p] = store_a_data;
      end else if (store_b_here[p]) begin
        ram_write_data[p] = store_b_data;
      end else if (land_valid[p] && (merge_held[p] || !land_merge[p])) begin
        ram_write_data[p] = (land_data[p] & ~keep_stored[p]) | (ram_read_data[p] & keep_stored[p]);
      end else begin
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

  // Drive the mask RAM. Its enable waits for no data RAM arbitration: a
  // waiting AXI4 read reads its mask whenever the mask RAM is free, granted
  // or not. Such a read only refreshes the RAM output, which nothing reads
  // while no merge is held there; a granted read finds its own mask there
  // in the cycle after its grant, as axi_rmask is sampled only then.
  always_comb begin
    mask_enable = store_a_valid || merge_read_grant[0] || merge_read_grant[1]
                  || (axi_read_valid && !mask_busy && mask_output_free);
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

  // Age of waiting AXI4 reads. The age restarts in the cycle after a grant,
  // when the read data returns, which keeps the grant out of the counter's
  // input. The old flag is masked in that cycle, because the count still
  // belongs to the read that was served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_read_age <= '0;
    end else begin
      if (!axi_read_valid) begin
        axi_read_age <= '0;
      end else if (axi_rdata_valid) begin
        axi_read_age <= AGE_W'(1);
      end else if (!axi_read_age[AGE_W-1]) begin
        axi_read_age <= axi_read_age + AGE_W'(1);
      end
    end
  end

  assign axi_read_old = axi_read_valid && axi_read_age[AGE_W-1] && !axi_rdata_valid;
  // A response read always goes ahead of landings, because a response frees
  // a queue entry and landings would otherwise hold the response path to two
  // thirds of a response per cycle.
  assign rsp_read_old = rsp_read_valid;

  // AXI4 and response reads return one cycle after the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rdata_valid <= 1'b0;
      rsp_rdata_valid <= 1'b0;
    end else begin
      axi_rdata_valid <= axi_read_grant;
      rsp_rdata_valid <= rsp_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_read_grant) begin
      axi_out_pc <= axi_read_idx[IDX_W];
    end
    if (rsp_read_grant) begin
      rsp_out_pc <= rsp_read_idx[IDX_W];
    end
  end

  assign axi_rdata = ram_read_data[axi_out_pc];
  assign axi_rmask = mask_read_data[MASK_W-1:0];
  assign rsp_rdata = ram_read_data[rsp_out_pc];

  // merges waiting to write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_held <= '0;
      merge_turn <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (merge_read_grant[p]) begin
          merge_held[p] <= 1'b1;
        end else if (merge_write_grant[p]) begin
          merge_held[p] <= 1'b0;
        end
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

  // DFI write data. A read leaves its sector at the RAM output, from where
  // it moves into the output register once that is free. The RAM output is
  // the second place of the queue, so reads keep up with one a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_held      <= '0;
      dfi_out_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (dfi_read_grant[p]) begin
          dfi_held[p] <= 1'b1;
        end else if (dfi_move[p]) begin
          dfi_held[p] <= 1'b0;
        end
        if (dfi_move[p]) begin
          dfi_out_valid[p] <= 1'b1;
        end else if (dfi_wdata_ready[p]) begin
          dfi_out_valid[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_dfi
    always_ff @(posedge clk) begin
      if (dfi_move[p]) begin
        dfi_wdata[p] <= ram_read_data[p];
      end
    end

    assign dfi_wdata_valid[p] = dfi_out_valid[p] && rst_n;
  end

endmodule
