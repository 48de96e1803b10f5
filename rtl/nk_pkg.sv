// Nakuru-HCS shared types
package nk_pkg;

  // widths
  localparam int ADDR_W   = 43;
  localparam int ID_W     = 20;
  localparam int ATTR_W   = 16;
  localparam int IDX_W    = 6;
  localparam int WBIDX_W  = 7;
  localparam int KEY_W    = 24;
  localparam int SLOT_W   = 8;
  localparam int BTAG_W   = 13;
  localparam int TAG_W    = 14;
  localparam int SECTOR_W = 256;
  localparam int MASK_W   = 32;
  localparam int AXI_ID_W = 4;

  // attribute fields
  localparam int ATTR_CACHE_LO  = 0;
  localparam int ATTR_PROT_LO   = 4;
  localparam int ATTR_QOS_LO    = 7;
  localparam int ATTR_REGION_LO = 11;
  localparam int ATTR_ALLOCATE  = 15;

  // queue entry kinds
  typedef enum logic [2:0] {
    KIND_READ     = 3'd0,
    KIND_WRITE    = 3'd1,
    KIND_PROBE    = 3'd2,
    KIND_TAG_WB   = 3'd3,
    KIND_UNCACHED = 3'd4
  } kind_t;

  // resolution outcomes
  typedef enum logic [1:0] {
    OUT_HIT        = 2'd0,
    OUT_MISS_CLEAN = 2'd1,
    OUT_MISS_DIRTY = 2'd2
  } outcome_t;

  // DFI command codes as queued
  typedef enum logic [2:0] {
    CMD_ACT  = 3'd0,
    CMD_PRE  = 3'd1,
    CMD_PREA = 3'd2,
    CMD_REF  = 3'd3,
    CMD_RD   = 3'd4,
    CMD_WR   = 3'd5
  } cmd_op_t;

  // row command codes on the DFI port
  localparam logic [2:0] ROW_NOP  = 3'd0;
  localparam logic [2:0] ROW_ACT  = 3'd1;
  localparam logic [2:0] ROW_PRE  = 3'd2;
  localparam logic [2:0] ROW_PREA = 3'd3;
  localparam logic [2:0] ROW_REF  = 3'd4;
  localparam logic [2:0] ROW_SRE  = 3'd5;
  localparam logic [2:0] ROW_SRX  = 3'd6;

  // column command codes on the DFI port
  localparam logic [1:0] COL_NOP = 2'd0;
  localparam logic [1:0] COL_RD  = 2'd1;
  localparam logic [1:0] COL_WR  = 2'd2;

  // request at the port (C0)
  typedef struct packed {
    logic              write;
    logic [ID_W-1:0]   id;
    logic [ADDR_W-1:0] addr;
    logic [ATTR_W-1:0] attr;
    logic              mask_full;
  } request_t;

  // queue allocation (C3); key = {row, bank, column, bank group}
  typedef struct packed {
    kind_t             kind;
    logic              write;
    logic              mask_full;
    logic              allocate;
    logic [KEY_W-1:0]  key;
    logic              resolved;
    outcome_t          outcome;
    logic [TAG_W-1:0]  victim_tag;
    logic [SLOT_W-1:0] slot;
  } alloc_t;

  // payload RAM row e
  typedef struct packed {
    logic [17:0]       addr_high;
    logic [ATTR_W-1:0] attr;
    logic [ID_W-1:0]   id;
  } payload_t;

  // read tag carried beside each RD through the DFI path
  typedef struct packed {
    logic              probe;
    logic              merge;
    logic [SLOT_W-1:0] slot;
    logic [IDX_W-1:0]  idx;
  } read_tag_t;

  // command into a DFI path
  typedef struct packed {
    cmd_op_t           op;
    logic [3:0]        bank;
    logic [14:0]       row;
    logic [4:0]        col;
    read_tag_t         tag;
  } dfi_cmd_t;

  // one DRAM timing set, in DFI cycles
  typedef struct packed {
    logic [7:0]  t_rcd;
    logic [7:0]  t_rp;
    logic [7:0]  t_ras;
    logic [7:0]  t_rrd;
    logic [7:0]  t_ccds;
    logic [7:0]  t_ccdl;
    logic [7:0]  t_wr;
    logic [7:0]  t_wtr;
    logic [7:0]  t_rtw;
    logic [7:0]  t_wl;
    logic [7:0]  t_rden;
    logic [7:0]  t_rtp;
    logic [15:0] t_refi;
    logic [7:0]  t_rfc;
  } timing_t;

  // configuration copied into the DFI domain
  typedef struct packed {
    timing_t    fast;
    timing_t    slow;
    logic [3:0] lp_wakeup;
  } dfi_config_t;

  // configuration copied into the core domain
  typedef struct packed {
    logic        loaded;
    logic        rate;
    logic [19:0] init_base;
    logic [20:0] init_count;
  } core_config_t;

  // key fields
  function automatic logic [3:0] key_bank(input logic [KEY_W-1:0] key);
    return {key[1:0], key[8:7]};
  endfunction

  function automatic logic [14:0] key_row(input logic [KEY_W-1:0] key);
    return key[23:9];
  endfunction

  function automatic logic [4:0] key_col(input logic [KEY_W-1:0] key);
    return key[6:2];
  endfunction

  // tag burst location of burst index b
  function automatic logic [KEY_W-1:0] burst_key(input logic [19:0] b);
    return {4'b1111, b[19:9], b[8:7], b[4:0], b[6:5]};
  endfunction

endpackage
