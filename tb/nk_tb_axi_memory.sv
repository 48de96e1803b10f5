// AXI4 subordinate with the LPDDR5X pool
`timescale 1ns/1ps
module nk_tb_axi_memory
  import nk_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic [3:0]   awregion,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic [3:0]   arregion,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  // bench controls
  input  int unsigned  latency_min,
  input  int unsigned  latency_max,
  input  int unsigned  ready_percent,
  input  int unsigned  error_permille,
  input  logic [14:0]  expected_attr,

  // bench observations
  output int unsigned  read_count,
  output int unsigned  write_count,
  output int unsigned  error_count,
  output int unsigned  outstanding_reads,
  output int unsigned  outstanding_writes,
  output int unsigned  max_outstanding
);

  typedef struct {
    logic [3:0]   id;
    logic [42:0]  sector;
    logic [1:0]   resp;
    logic [255:0] data;
    longint       due;
  } response_t;

  longint         cycle;
  bit             id_busy [16];
  bit             sector_busy [logic [42:0]];
  response_t      aw_waiting [$];
  response_t      b_pending [$];
  response_t      r_pending [$];
  logic [3:0]     b_sector_id;
  logic [42:0]    b_sector;
  logic [42:0]    r_sector;

  // held payloads for the stability checks
  logic           aw_held;
  logic [80:0]    aw_payload;
  logic           w_held;
  logic [288:0]   w_payload;
  logic           ar_held;
  logic [80:0]    ar_payload;

  function automatic bit chance(int unsigned percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic longint delay();
    return cycle + longint'($urandom_range(latency_min, latency_max));
  endfunction

  function automatic logic [1:0] pick_response();
    if ($urandom_range(0, 999) < error_permille) begin
      return $urandom_range(0, 3) == 0 ? 2'd3 : 2'd2;
    end
    return 2'd0;
  endfunction

  // address channel rules shared by AW and AR
  function automatic void check_address(string channel, logic [3:0] id, logic [47:0] address,
                                        logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                                        logic lock, logic [3:0] cache, logic [2:0] prot,
                                        logic [3:0] qos, logic [3:0] region);
    logic [42:0] sector;
    sector = address[47:5];
    if (len != 0 || size != 3'd5 || burst != 2'd1 || lock != 0 || address[4:0] != 0) begin
      report_error($sformatf("AXI %s: len %0d size %0d burst %0d lock %0d address %h not a single sector beat",
                             channel, len, size, burst, lock, address));
    end
    if ({region, qos, prot, cache} != expected_attr) begin
      report_error($sformatf("AXI %s: attributes %h, request had %h", channel,
                             {region, qos, prot, cache}, expected_attr));
    end
    if (id_busy[id]) begin
      report_error($sformatf("AXI %s: ID %0d reused while outstanding", channel, id));
    end
    if (sector_busy.exists(sector)) begin
      report_error($sformatf("AXI %s: sector %h already has a transfer outstanding", channel, sector));
    end
    id_busy[id] = 1;
    sector_busy[sector] = 1;
    if (outstanding_reads + outstanding_writes + 1 > 16) begin
      report_error($sformatf("AXI %s: more than 16 transfers outstanding", channel));
    end
  endfunction

  function automatic void update_peak();
    if (outstanding_reads + outstanding_writes > max_outstanding) begin
      max_outstanding = outstanding_reads + outstanding_writes;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    response_t entry;
    int        pick;
    if (!rst_n) begin
      // ARESETn drops every transfer
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      bid <= 0;
      bresp <= 0;
      rid <= 0;
      rresp <= 0;
      rlast <= 0;
      rdata <= '0;
      aw_waiting.delete();
      b_pending.delete();
      r_pending.delete();
      sector_busy.delete();
      for (int i = 0; i < 16; i++) begin
        id_busy[i] = 0;
      end
      outstanding_reads = 0;
      outstanding_writes = 0;
      aw_held <= 0;
      w_held <= 0;
      ar_held <= 0;
    end else begin
      cycle <= cycle + 1;

      // responses taken on this edge
      if (bvalid && bready) begin
        id_busy[bid] = 0;
        sector_busy.delete(b_sector);
        outstanding_writes--;
      end
      if (rvalid && rready) begin
        id_busy[rid] = 0;
        sector_busy.delete(r_sector);
        outstanding_reads--;
      end

      // payload held while valid and not ready
      if (aw_held && (!awvalid || aw_payload != {awid, awaddr, awlen, awsize, awburst, awlock, awcache,
                                                  awprot, awqos, awregion})) begin
        report_error("AXI AW: payload changed or valid dropped before awready");
      end
      if (w_held && (!wvalid || w_payload != {wdata, wstrb, wlast})) begin
        report_error("AXI W: payload changed or valid dropped before wready");
      end
      if (ar_held && (!arvalid || ar_payload != {arid, araddr, arlen, arsize, arburst, arlock, arcache,
                                                  arprot, arqos, arregion})) begin
        report_error("AXI AR: payload changed or valid dropped before arready");
      end
      aw_held <= awvalid && !awready;
      aw_payload <= {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awregion};
      w_held <= wvalid && !wready;
      w_payload <= {wdata, wstrb, wlast};
      ar_held <= arvalid && !arready;
      ar_payload <= {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, arregion};

      // write address
      if (awvalid && awready) begin
        check_address("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awregion);
        entry.id = awid;
        entry.sector = awaddr[47:5];
        entry.resp = pick_response();
        entry.data = '0;
        entry.due = 0;
        aw_waiting.push_back(entry);
        outstanding_writes++;
        update_peak();
      end

      // write data follows its address
      if (wvalid && aw_waiting.size() == 0) begin
        report_error("AXI W: wvalid before its address was accepted");
      end
      if (wvalid && wready && aw_waiting.size() != 0) begin
        entry = aw_waiting.pop_front();
        if (!wlast) begin
          report_error("AXI W: wlast low on the only beat");
        end
        if (entry.resp == 2'd0) begin
          pool[entry.sector] = merge_bytes(pool_value(entry.sector), wdata, wstrb);
        end else begin
          tainted[entry.sector] = 1;
          error_count++;
        end
        entry.due = delay();
        b_pending.push_back(entry);
        write_count++;
      end

      // read address
      if (arvalid && arready) begin
        check_address("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, arregion);
        entry.id = arid;
        entry.sector = araddr[47:5];
        entry.resp = pick_response();
        if (entry.resp == 2'd0) begin
          entry.data = pool_value(entry.sector);
        end else begin
          entry.data = ~pool_value(entry.sector);
          tainted[entry.sector] = 1;
          error_count++;
        end
        entry.due = delay();
        r_pending.push_back(entry);
        outstanding_reads++;
        read_count++;
        update_peak();
      end

      // B, any due entry
      if (!bvalid || bready) begin
        pick = -1;
        foreach (b_pending[i]) begin
          if (b_pending[i].due <= cycle && (pick < 0 || chance(40))) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          bvalid <= 1;
          bid <= b_pending[pick].id;
          bresp <= b_pending[pick].resp;
          b_sector <= b_pending[pick].sector;
          b_pending.delete(pick);
        end else begin
          bvalid <= 0;
        end
      end

      // R, any due entry
      if (!rvalid || rready) begin
        pick = -1;
        foreach (r_pending[i]) begin
          if (r_pending[i].due <= cycle && (pick < 0 || chance(40))) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          rvalid <= 1;
          rid <= r_pending[pick].id;
          rresp <= r_pending[pick].resp;
          rdata <= r_pending[pick].data;
          rlast <= 1;
          r_sector <= r_pending[pick].sector;
          r_pending.delete(pick);
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // back-pressure
      awready <= chance(ready_percent);
      wready <= chance(ready_percent);
      arready <= chance(ready_percent);
    end
  end

  initial begin
    read_count = 0;
    write_count = 0;
    error_count = 0;
    outstanding_reads = 0;
    outstanding_writes = 0;
    max_outstanding = 0;
    cycle = 0;
  end

  function automatic int unsigned pending_count();
    return aw_waiting.size() + b_pending.size() + r_pending.size() + (bvalid ? 1 : 0) + (rvalid ? 1 : 0);
  endfunction

endmodule
