// Testbench shared types and memories
`timescale 1ns/1ps
package nk_tb_pkg;

  // DRAM timing set in DFI cycles
  typedef struct packed {
    int unsigned rcd;
    int unsigned rp;
    int unsigned ras;
    int unsigned rrd;
    int unsigned ccds;
    int unsigned ccdl;
    int unsigned wr;
    int unsigned wtr;
    int unsigned rtw;
    int unsigned wl;
    int unsigned rden;
    int unsigned rtp;
    int unsigned refi;
    int unsigned rfc;
  } timing_t;

  // register addresses
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_INIT_BASE  = 12'h008;
  localparam logic [11:0] REG_INIT_COUNT = 12'h00C;
  localparam logic [11:0] REG_FAST_T0    = 12'h010;
  localparam logic [11:0] REG_FAST_T1    = 12'h014;
  localparam logic [11:0] REG_FAST_T2    = 12'h018;
  localparam logic [11:0] REG_FAST_REF   = 12'h01C;
  localparam logic [11:0] REG_SLOW_T0    = 12'h020;

  // register reset values, CTRL to SLOW_REF
  localparam logic [31:0] RESET_VALUE [12] = '{
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0040,
    32'h020F_0C0C, 32'h040A_0201, 32'h0306_0203, 32'h00E0_0C30,
    32'h0108_0606, 32'h0205_0201, 32'h0206_0202, 32'h0070_0618
  };

  // error count of the whole bench
  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void report_error(string message);
    realtime now;
    now = $realtime;
    error_count++;
    $display("ERROR %0.3f ns: %s", now, message);
  endfunction

  // unpack one register set into a timing set
  function automatic timing_t unpack_timing(logic [31:0] t0, logic [31:0] t1, logic [31:0] t2,
                                            logic [31:0] refresh);
    timing_t t;
    t.rcd  = t0[7:0];
    t.rp   = t0[15:8];
    t.ras  = t0[23:16];
    t.rrd  = t0[31:24];
    t.ccds = t1[7:0];
    t.ccdl = t1[15:8];
    t.wr   = t1[23:16];
    t.wtr  = t1[31:24];
    t.rtw  = t2[7:0];
    t.wl   = t2[15:8];
    t.rden = t2[23:16];
    t.rtp  = t2[31:24];
    t.refi = refresh[15:0];
    t.rfc  = refresh[23:16];
    return t;
  endfunction

  // take the looser bound of two sets while an update is in flight
  function automatic timing_t timing_min(timing_t a, timing_t b);
    timing_t t;
    t.rcd  = a.rcd  < b.rcd  ? a.rcd  : b.rcd;
    t.rp   = a.rp   < b.rp   ? a.rp   : b.rp;
    t.ras  = a.ras  < b.ras  ? a.ras  : b.ras;
    t.rrd  = a.rrd  < b.rrd  ? a.rrd  : b.rrd;
    t.ccds = a.ccds < b.ccds ? a.ccds : b.ccds;
    t.ccdl = a.ccdl < b.ccdl ? a.ccdl : b.ccdl;
    t.wr   = a.wr   < b.wr   ? a.wr   : b.wr;
    t.wtr  = a.wtr  < b.wtr  ? a.wtr  : b.wtr;
    t.rtw  = a.rtw  < b.rtw  ? a.rtw  : b.rtw;
    t.rtp  = a.rtp  < b.rtp  ? a.rtp  : b.rtp;
    t.rfc  = a.rfc  < b.rfc  ? a.rfc  : b.rfc;
    t.refi = a.refi > b.refi ? a.refi : b.refi;
    t.wl   = a.wl;
    t.rden = a.rden;
    return t;
  endfunction

  // pool content of a sector never written, as the reference model computes it
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] pool_initial(logic [42:0] sector);
    logic [255:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[64*lane +: 64] = mix64({lane[2:0], 18'd0, sector});
    end
    return value;
  endfunction

  // LPDDR5X pool, written sectors only
  logic [255:0] pool [logic [42:0]];

  // sectors whose AXI4 transfer answered with an error
  bit tainted [logic [42:0]];

  function automatic logic [255:0] pool_value(logic [42:0] sector);
    if (pool.exists(sector)) begin
      return pool[sector];
    end
    return pool_initial(sector);
  endfunction

  function automatic logic [255:0] merge_bytes(logic [255:0] old_value, logic [255:0] new_value,
                                               logic [31:0] mask);
    logic [255:0] value;
    value = old_value;
    for (int k = 0; k < 32; k++) begin
      if (mask[k]) begin
        value[8*k +: 8] = new_value[8*k +: 8];
      end
    end
    return value;
  endfunction

  // address map
  function automatic bit is_cached(logic [42:0] sector);
    return sector[42:39] == 4'd0 && sector[24:21] != 4'hF;
  endfunction

endpackage
