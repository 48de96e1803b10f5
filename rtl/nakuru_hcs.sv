// Nakuru-HCS top
module nakuru_hcs
  import nk_pkg::*;
#(
  parameter int TQ_DEPTH = 30
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         dfi_clk_fast,
  input  logic         dfi_clk_slow,
  input  logic         apb_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         dfi_rst_n,
  input  logic         apb_rst_n,

  // L2 request
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic         l2_req_opcode,
  input  logic [19:0]  l2_req_id,
  input  logic [42:0]  l2_req_addr,
  input  logic [15:0]  l2_req_attr,
  input  logic [255:0] l2_req_wdata,
  input  logic [31:0]  l2_req_wstrb,

  // L2 response
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [255:0] l2_rsp_data,
  output logic [19:0]  l2_rsp_id,
  output logic [1:0]   l2_rsp_status,

  // AXI4 manager
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic [3:0]   axi_awregion,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic [3:0]   axi_arregion,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // DFI, pseudo-channel 0
  output logic [2:0]   dfi0_row_cmd,
  output logic [3:0]   dfi0_row_bank,
  output logic [14:0]  dfi0_row_addr,
  output logic [1:0]   dfi0_col_cmd,
  output logic [3:0]   dfi0_col_bank,
  output logic [4:0]   dfi0_col_addr,
  output logic [7:0]   dfi0_wrdata_en,
  output logic [255:0] dfi0_wrdata,
  output logic [7:0]   dfi0_rddata_en,
  input  logic [7:0]   dfi0_rddata_valid,
  input  logic [255:0] dfi0_rddata,
  output logic         dfi0_init_start,
  output logic [4:0]   dfi0_frequency,
  input  logic         dfi0_init_complete,
  output logic         dfi0_ctrlupd_req,
  input  logic         dfi0_ctrlupd_ack,
  input  logic         dfi0_phyupd_req,
  input  logic [1:0]   dfi0_phyupd_type,
  output logic         dfi0_phyupd_ack,
  output logic         dfi0_lp_ctrl_req,
  output logic [3:0]   dfi0_lp_ctrl_wakeup,
  input  logic         dfi0_lp_ctrl_ack,
  output logic         dfi0_dram_clk_disable,

  // DFI, pseudo-channel 1
  output logic [2:0]   dfi1_row_cmd,
  output logic [3:0]   dfi1_row_bank,
  output logic [14:0]  dfi1_row_addr,
  output logic [1:0]   dfi1_col_cmd,
  output logic [3:0]   dfi1_col_bank,
  output logic [4:0]   dfi1_col_addr,
  output logic [7:0]   dfi1_wrdata_en,
  output logic [255:0] dfi1_wrdata,
  output logic [7:0]   dfi1_rddata_en,
  input  logic [7:0]   dfi1_rddata_valid,
  input  logic [255:0] dfi1_rddata,
  output logic         dfi1_init_start,
  output logic [4:0]   dfi1_frequency,
  input  logic         dfi1_init_complete,
  output logic         dfi1_ctrlupd_req,
  input  logic         dfi1_ctrlupd_ack,
  input  logic         dfi1_phyupd_req,
  input  logic [1:0]   dfi1_phyupd_type,
  output logic         dfi1_phyupd_ack,
  output logic         dfi1_lp_ctrl_req,
  output logic [3:0]   dfi1_lp_ctrl_wakeup,
  input  logic         dfi1_lp_ctrl_ack,
  output logic         dfi1_dram_clk_disable,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // chains are stitched at layout
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // clocks and resets
  logic clk_core;
  logic clk_dfi;
  logic clk_apb;
  logic rst_core_n;
  logic rst_dfi_n;
  logic rst_dfi_core_n;
  logic rst_apb_n;
  logic rst_power_up_n;
  logic dfi_switch;
  logic dfi_slow_active;

  nk_clocks u_clocks (
    .core_clk          (core_clk),
    .dfi_clk_fast      (dfi_clk_fast),
    .dfi_clk_slow      (dfi_clk_slow),
    .apb_clk           (apb_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .dfi_rst_n         (dfi_rst_n),
    .apb_rst_n         (apb_rst_n),
    .scan_mode         (scan_mode),
    .dfi_switch        (dfi_switch),
    .dfi_slow_active   (dfi_slow_active),
    .clk_core          (clk_core),
    .clk_dfi           (clk_dfi),
    .clk_apb           (clk_apb),
    .rst_core_n        (rst_core_n),
    .rst_dfi_n         (rst_dfi_n),
    .rst_dfi_core_n    (rst_dfi_core_n),
    .rst_apb_n         (rst_apb_n),
    .rst_power_up_n    (rst_power_up_n)
  );

  // ---------------------------------------------------------------
  // configuration and status
  core_config_t core_config;
  dfi_config_t  dfi_config;
  logic [15:0]  dfi_tfaw;
  logic         rate_current;
  logic         rate_busy;
  logic [15:0]  rate_count;
  logic         init_done;
  logic [1:0]   dfi_init_complete_core;
  logic [1:0]   dfi_in_reset_core;
  logic [3:0]   phyupd_type_core;
  logic [1:0]   rddata_partial_core;

  nk_apb u_apb (
    .clk_apb              (clk_apb),
    .rst_apb_n            (rst_apb_n),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_dfi              (clk_dfi),
    .rst_dfi_n            (rst_dfi_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_config          (core_config),
    .dfi_config           (dfi_config),
    .dfi_tfaw             (dfi_tfaw),
    .rate_current         (rate_current),
    .rate_busy            (rate_busy),
    .rate_count           (rate_count),
    .init_done            (init_done),
    .dfi_init_complete    (dfi_init_complete_core),
    .phyupd_type          (phyupd_type_core),
    .rddata_partial       (rddata_partial_core)
  );

  // ---------------------------------------------------------------
  // ingress to tag path
  logic         c0_valid;
  request_t     c0_request;
  logic         c0_take;
  logic         wdata_pop;
  logic [255:0] wdata_head;
  logic [31:0]  wstrb_head;
  logic [1:0]   queue_room;
  logic [1:0][6:0] queue_free;
  logic [1:0][6:0] tag_claim;

  nk_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_opcode  (l2_req_opcode),
    .l2_req_id      (l2_req_id),
    .l2_req_addr    (l2_req_addr),
    .l2_req_attr    (l2_req_attr),
    .l2_req_wdata   (l2_req_wdata),
    .l2_req_wstrb   (l2_req_wstrb),
    .c0_valid       (c0_valid),
    .c0_request     (c0_request),
    .c0_take        (c0_take),
    .wdata_pop      (wdata_pop),
    .wdata_head     (wdata_head),
    .wstrb_head     (wstrb_head),
    .queue_room     (queue_room),
    .queue_free     (queue_free),
    .tag_claim      (tag_claim),
    .init_done      (init_done)
  );

  // ---------------------------------------------------------------
  // tag path to queues and write buffer
  logic [1:0]       alloc_a_valid;
  alloc_t [1:0]     alloc_a;
  payload_t         alloc_payload;
  logic [1:0]       alloc_b_valid;
  alloc_t [1:0]     alloc_b;
  logic [1:0][IDX_W-1:0] free_idx_a;
  logic [1:0][IDX_W-1:0] free_idx_b;
  logic [1:0]       resolve_valid;
  logic [IDX_W-1:0] resolve_idx;
  outcome_t         resolve_outcome;
  logic [TAG_W-1:0] resolve_victim_tag;
  logic             store_a_valid;
  logic [WBIDX_W-1:0] store_a_idx;
  logic [255:0]     store_a_data;
  logic [31:0]      store_a_mask;
  logic             store_b_valid;
  logic [WBIDX_W-1:0] store_b_idx;
  logic [255:0]     store_b_data;
  logic             fill_valid;
  logic [SLOT_W-1:0] fill_slot;
  logic [255:0]     fill_data;

  nk_tag_path u_tag_path (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .core_config        (core_config),
    .init_done          (init_done),
    .c0_valid           (c0_valid),
    .c0_request         (c0_request),
    .c0_take            (c0_take),
    .wdata_pop          (wdata_pop),
    .wdata_head         (wdata_head),
    .wstrb_head         (wstrb_head),
    .queue_room         (queue_room),
    .tag_claim          (tag_claim),
    .alloc_a_valid      (alloc_a_valid),
    .alloc_a            (alloc_a),
    .alloc_payload      (alloc_payload),
    .alloc_b_valid      (alloc_b_valid),
    .alloc_b            (alloc_b),
    .free_idx_a         (free_idx_a),
    .free_idx_b         (free_idx_b),
    .resolve_valid      (resolve_valid),
    .resolve_idx        (resolve_idx),
    .resolve_outcome    (resolve_outcome),
    .resolve_victim_tag (resolve_victim_tag),
    .store_a_valid      (store_a_valid),
    .store_a_idx        (store_a_idx),
    .store_a_data       (store_a_data),
    .store_a_mask       (store_a_mask),
    .store_b_valid      (store_b_valid),
    .store_b_idx        (store_b_idx),
    .store_b_data       (store_b_data),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_data          (fill_data)
  );

  // ---------------------------------------------------------------
  // queues and schedulers
  logic [1:0]       axi_issue_valid;
  logic [IDX_W-1:0] axi_issue_idx;
  logic             axi_issue_write;
  logic [1:0]       axi_wsent_valid;
  logic [IDX_W-1:0] axi_wsent_idx;
  logic [1:0]       axi_b_valid;
  logic [IDX_W-1:0] axi_b_idx;
  logic [1:0]       axi_b_resp;
  logic [1:0]       axi_r_valid;
  logic [IDX_W-1:0] axi_r_idx;
  logic [1:0]       axi_r_resp;
  logic [1:0]       land_done_valid;
  logic [1:0][IDX_W-1:0] land_done_idx;
  logic [1:0]       probe_done_valid;
  logic [1:0][IDX_W-1:0] probe_done_idx;
  logic [1:0]       rsp_sent_valid;
  logic [IDX_W-1:0] rsp_sent_idx;

  logic [1:0][TQ_DEPTH-1:0] rsp_pending;
  logic [1:0][TQ_DEPTH-1:0] rsp_has_data;
  logic [1:0][TQ_DEPTH-1:0][1:0] rsp_status;
  logic [1:0][TQ_DEPTH-1:0] evict_pending;
  logic [1:0][TQ_DEPTH-1:0] axi_read_pending;
  logic [1:0][TQ_DEPTH-1:0] axi_write_pending;
  logic [1:0][TQ_DEPTH-1:0][KEY_W-1:0] entry_key;
  logic [1:0][TQ_DEPTH-1:0][TAG_W-1:0] entry_victim_tag;

  logic [1:0]       payload_rsp_request;
  logic [IDX_W-1:0] payload_rsp_idx;
  logic [1:0]       payload_rsp_grant;
  logic [1:0]       payload_axi_request;
  logic [IDX_W-1:0] payload_axi_idx;
  logic [1:0]       payload_axi_grant;
  payload_t [1:0]   payload_rdata;

  logic [1:0]       sched_hold;
  logic [1:0]       sched_idle;

  logic [1:0]       cmd_valid;
  logic [1:0]       cmd_ready;
  dfi_cmd_t [1:0]   cmd;
  logic [1:0][6:0]  read_credits;
  logic [1:0]       dfi_rd_wb_valid;
  logic [1:0]       dfi_rd_wb_ready;
  logic [1:0][IDX_W-1:0] dfi_rd_wb_idx;
  logic [1:0]       wr_done_valid;
  logic [1:0][IDX_W-1:0] wr_done_idx;
  logic [1:0]       lost_valid;
  logic [1:0][IDX_W-1:0] lost_idx;
  logic [1:0]       refresh_request;
  logic [1:0]       dfi_ready_core;
  logic [1:0]       dfi_idle_core;

  logic [1:0][TQ_DEPTH-1:0]                  ready_cmd;
  logic [1:0][TQ_DEPTH-1:0]                  ready_write;
  logic [1:0][TQ_DEPTH-1:0]                  ready_merge;
  logic [1:0][TQ_DEPTH-1:0]                  ready_probe;
  logic [1:0][TQ_DEPTH-1:0]                  row_hold;
  logic [1:0][TQ_DEPTH-1:0][SLOT_W-1:0]      ready_slot;
  logic [1:0][TQ_DEPTH-1:0][TQ_DEPTH-1:0]    older;
  logic [1:0]                                pick_valid;
  logic [1:0][IDX_W-1:0]                     pick_idx;

  nk_queue #(.TQ_DEPTH(TQ_DEPTH), .PC(0)) u_queue0 (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .alloc_a_valid        (alloc_a_valid[0]),
    .alloc_a              (alloc_a[0]),
    .alloc_payload        (alloc_payload),
    .alloc_b_valid        (alloc_b_valid[0]),
    .alloc_b              (alloc_b[0]),
    .free_idx_a           (free_idx_a[0]),
    .free_idx_b           (free_idx_b[0]),
    .free_count           (queue_free[0]),
    .resolve_valid        (resolve_valid[0]),
    .resolve_idx          (resolve_idx),
    .resolve_outcome      (resolve_outcome),
    .resolve_victim_tag   (resolve_victim_tag),
    .ready_cmd            (ready_cmd[0]),
    .ready_write          (ready_write[0]),
    .ready_merge          (ready_merge[0]),
    .ready_probe          (ready_probe[0]),
    .row_hold             (row_hold[0]),
    .ready_slot           (ready_slot[0]),
    .entry_key            (entry_key[0]),
    .older                (older[0]),
    .pick_valid           (pick_valid[0]),
    .pick_idx             (pick_idx[0]),
    .land_done_valid      (land_done_valid[0]),
    .land_done_idx        (land_done_idx[0]),
    .probe_done_valid     (probe_done_valid[0]),
    .probe_done_idx       (probe_done_idx[0]),
    .wr_done_valid        (wr_done_valid[0]),
    .wr_done_idx          (wr_done_idx[0]),
    .lost_valid           (lost_valid[0]),
    .lost_idx             (lost_idx[0]),
    .axi_issue_valid      (axi_issue_valid[0]),
    .axi_issue_idx        (axi_issue_idx),
    .axi_issue_write      (axi_issue_write),
    .axi_wsent_valid      (axi_wsent_valid[0]),
    .axi_wsent_idx        (axi_wsent_idx),
    .axi_b_valid          (axi_b_valid[0]),
    .axi_b_idx            (axi_b_idx),
    .axi_b_resp           (axi_b_resp),
    .axi_r_valid          (axi_r_valid[0]),
    .axi_r_idx            (axi_r_idx),
    .axi_r_resp           (axi_r_resp),
    .rsp_sent_valid       (rsp_sent_valid[0]),
    .rsp_sent_idx         (rsp_sent_idx),
    .rsp_pending          (rsp_pending[0]),
    .rsp_has_data         (rsp_has_data[0]),
    .rsp_status           (rsp_status[0]),
    .evict_pending        (evict_pending[0]),
    .axi_read_pending     (axi_read_pending[0]),
    .axi_write_pending    (axi_write_pending[0]),
    .entry_victim_tag     (entry_victim_tag[0]),
    .payload_rsp_request  (payload_rsp_request[0]),
    .payload_rsp_idx      (payload_rsp_idx),
    .payload_rsp_grant    (payload_rsp_grant[0]),
    .payload_axi_request  (payload_axi_request[0]),
    .payload_axi_idx      (payload_axi_idx),
    .payload_axi_grant    (payload_axi_grant[0]),
    .payload_rdata        (payload_rdata[0])
  );

  nk_sched #(.TQ_DEPTH(TQ_DEPTH), .PC(0)) u_sched0 (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .ready_cmd            (ready_cmd[0]),
    .ready_write          (ready_write[0]),
    .ready_merge          (ready_merge[0]),
    .ready_probe          (ready_probe[0]),
    .row_hold             (row_hold[0]),
    .ready_slot           (ready_slot[0]),
    .entry_key            (entry_key[0]),
    .older                (older[0]),
    .pick_valid           (pick_valid[0]),
    .pick_idx             (pick_idx[0]),
    .hold                 (sched_hold[0]),
    .idle                 (sched_idle[0]),
    .dfi_ready            (dfi_ready_core[0]),
    .refresh_request      (refresh_request[0]),
    .cmd_valid            (cmd_valid[0]),
    .cmd_ready            (cmd_ready[0]),
    .cmd                  (cmd[0]),
    .read_credits         (read_credits[0]),
    .wb_read_valid        (dfi_rd_wb_valid[0]),
    .wb_read_ready        (dfi_rd_wb_ready[0]),
    .wb_read_idx          (dfi_rd_wb_idx[0])
  );

  nk_queue #(.TQ_DEPTH(TQ_DEPTH), .PC(1)) u_queue1 (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .alloc_a_valid        (alloc_a_valid[1]),
    .alloc_a              (alloc_a[1]),
    .alloc_payload        (alloc_payload),
    .alloc_b_valid        (alloc_b_valid[1]),
    .alloc_b              (alloc_b[1]),
    .free_idx_a           (free_idx_a[1]),
    .free_idx_b           (free_idx_b[1]),
    .free_count           (queue_free[1]),
    .resolve_valid        (resolve_valid[1]),
    .resolve_idx          (resolve_idx),
    .resolve_outcome      (resolve_outcome),
    .resolve_victim_tag   (resolve_victim_tag),
    .ready_cmd            (ready_cmd[1]),
    .ready_write          (ready_write[1]),
    .ready_merge          (ready_merge[1]),
    .ready_probe          (ready_probe[1]),
    .row_hold             (row_hold[1]),
    .ready_slot           (ready_slot[1]),
    .entry_key            (entry_key[1]),
    .older                (older[1]),
    .pick_valid           (pick_valid[1]),
    .pick_idx             (pick_idx[1]),
    .land_done_valid      (land_done_valid[1]),
    .land_done_idx        (land_done_idx[1]),
    .probe_done_valid     (probe_done_valid[1]),
    .probe_done_idx       (probe_done_idx[1]),
    .wr_done_valid        (wr_done_valid[1]),
    .wr_done_idx          (wr_done_idx[1]),
    .lost_valid           (lost_valid[1]),
    .lost_idx             (lost_idx[1]),
    .axi_issue_valid      (axi_issue_valid[1]),
    .axi_issue_idx        (axi_issue_idx),
    .axi_issue_write      (axi_issue_write),
    .axi_wsent_valid      (axi_wsent_valid[1]),
    .axi_wsent_idx        (axi_wsent_idx),
    .axi_b_valid          (axi_b_valid[1]),
    .axi_b_idx            (axi_b_idx),
    .axi_b_resp           (axi_b_resp),
    .axi_r_valid          (axi_r_valid[1]),
    .axi_r_idx            (axi_r_idx),
    .axi_r_resp           (axi_r_resp),
    .rsp_sent_valid       (rsp_sent_valid[1]),
    .rsp_sent_idx         (rsp_sent_idx),
    .rsp_pending          (rsp_pending[1]),
    .rsp_has_data         (rsp_has_data[1]),
    .rsp_status           (rsp_status[1]),
    .evict_pending        (evict_pending[1]),
    .axi_read_pending     (axi_read_pending[1]),
    .axi_write_pending    (axi_write_pending[1]),
    .entry_victim_tag     (entry_victim_tag[1]),
    .payload_rsp_request  (payload_rsp_request[1]),
    .payload_rsp_idx      (payload_rsp_idx),
    .payload_rsp_grant    (payload_rsp_grant[1]),
    .payload_axi_request  (payload_axi_request[1]),
    .payload_axi_idx      (payload_axi_idx),
    .payload_axi_grant    (payload_axi_grant[1]),
    .payload_rdata        (payload_rdata[1])
  );

  nk_sched #(.TQ_DEPTH(TQ_DEPTH), .PC(1)) u_sched1 (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .ready_cmd            (ready_cmd[1]),
    .ready_write          (ready_write[1]),
    .ready_merge          (ready_merge[1]),
    .ready_probe          (ready_probe[1]),
    .row_hold             (row_hold[1]),
    .ready_slot           (ready_slot[1]),
    .entry_key            (entry_key[1]),
    .older                (older[1]),
    .pick_valid           (pick_valid[1]),
    .pick_idx             (pick_idx[1]),
    .hold                 (sched_hold[1]),
    .idle                 (sched_idle[1]),
    .dfi_ready            (dfi_ready_core[1]),
    .refresh_request      (refresh_request[1]),
    .cmd_valid            (cmd_valid[1]),
    .cmd_ready            (cmd_ready[1]),
    .cmd                  (cmd[1]),
    .read_credits         (read_credits[1]),
    .wb_read_valid        (dfi_rd_wb_valid[1]),
    .wb_read_ready        (dfi_rd_wb_ready[1]),
    .wb_read_idx          (dfi_rd_wb_idx[1])
  );

  // ---------------------------------------------------------------
  // write buffer
  logic [1:0]       land_valid;
  logic [1:0]       land_ready;
  logic [1:0][IDX_W-1:0] land_idx;
  logic [1:0][255:0] land_data;
  logic [1:0]       land_merge;
  logic [1:0]       wdata_valid;
  logic [1:0]       wdata_ready;
  logic [1:0][255:0] wdata;
  logic             axi_land_valid;
  logic             axi_land_ready;
  logic [WBIDX_W-1:0] axi_land_idx;
  logic [255:0]     axi_land_data;
  logic             axi_land_done;
  logic             axi_wb_read_valid;
  logic             axi_wb_read_ready;
  logic [WBIDX_W-1:0] axi_wb_read_idx;
  logic             axi_wb_rdata_valid;
  logic [255:0]     axi_wb_rdata;
  logic [31:0]      axi_wb_rmask;
  logic             rsp_wb_read_valid;
  logic             rsp_wb_read_ready;
  logic [WBIDX_W-1:0] rsp_wb_read_idx;
  logic             rsp_wb_rdata_valid;
  logic [255:0]     rsp_wb_rdata;

  nk_write_buffer u_write_buffer (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .store_a_valid      (store_a_valid),
    .store_a_idx        (store_a_idx),
    .store_a_data       (store_a_data),
    .store_a_mask       (store_a_mask),
    .store_b_valid      (store_b_valid),
    .store_b_idx        (store_b_idx),
    .store_b_data       (store_b_data),
    .land_valid         (land_valid),
    .land_ready         (land_ready),
    .land_idx           (land_idx),
    .land_data          (land_data),
    .land_merge         (land_merge),
    .land_done_valid    (land_done_valid),
    .land_done_idx      (land_done_idx),
    .dfi_read_valid     (dfi_rd_wb_valid),
    .dfi_read_ready     (dfi_rd_wb_ready),
    .dfi_read_idx       (dfi_rd_wb_idx),
    .dfi_wdata_valid    (wdata_valid),
    .dfi_wdata_ready    (wdata_ready),
    .dfi_wdata          (wdata),
    .axi_land_valid     (axi_land_valid),
    .axi_land_ready     (axi_land_ready),
    .axi_land_idx       (axi_land_idx),
    .axi_land_data      (axi_land_data),
    .axi_land_done      (axi_land_done),
    .axi_read_valid     (axi_wb_read_valid),
    .axi_read_ready     (axi_wb_read_ready),
    .axi_read_idx       (axi_wb_read_idx),
    .axi_rdata_valid    (axi_wb_rdata_valid),
    .axi_rdata          (axi_wb_rdata),
    .axi_rmask          (axi_wb_rmask),
    .rsp_read_valid     (rsp_wb_read_valid),
    .rsp_read_ready     (rsp_wb_read_ready),
    .rsp_read_idx       (rsp_wb_read_idx),
    .rsp_rdata_valid    (rsp_wb_rdata_valid),
    .rsp_rdata          (rsp_wb_rdata)
  );

  // ---------------------------------------------------------------
  // response
  logic [1:0]       rd_valid;
  logic [1:0]       rd_ready;
  logic [1:0][255:0] rd_data;
  read_tag_t [1:0]  rd_tag;

  nk_response #(.TQ_DEPTH(TQ_DEPTH)) u_response (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .rd_valid             (rd_valid),
    .rd_ready             (rd_ready),
    .rd_data              (rd_data),
    .rd_tag               (rd_tag),
    .land_valid           (land_valid),
    .land_ready           (land_ready),
    .land_idx             (land_idx),
    .land_data            (land_data),
    .land_merge           (land_merge),
    .probe_done_valid     (probe_done_valid),
    .probe_done_idx       (probe_done_idx),
    .fill_valid           (fill_valid),
    .fill_slot            (fill_slot),
    .fill_data            (fill_data),
    .rsp_pending          (rsp_pending),
    .rsp_has_data         (rsp_has_data),
    .rsp_status           (rsp_status),
    .payload_request      (payload_rsp_request),
    .payload_idx          (payload_rsp_idx),
    .payload_grant        (payload_rsp_grant),
    .payload_rdata        (payload_rdata),
    .wb_read_valid        (rsp_wb_read_valid),
    .wb_read_ready        (rsp_wb_read_ready),
    .wb_read_idx          (rsp_wb_read_idx),
    .wb_rdata_valid       (rsp_wb_rdata_valid),
    .wb_rdata             (rsp_wb_rdata),
    .rsp_sent_valid       (rsp_sent_valid),
    .rsp_sent_idx         (rsp_sent_idx),
    .l2_rsp_valid         (l2_rsp_valid),
    .l2_rsp_ready         (l2_rsp_ready),
    .l2_rsp_data          (l2_rsp_data),
    .l2_rsp_id            (l2_rsp_id),
    .l2_rsp_status        (l2_rsp_status)
  );

  // ---------------------------------------------------------------
  // AXI4 manager
  nk_axi #(.TQ_DEPTH(TQ_DEPTH)) u_axi (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .evict_pending        (evict_pending),
    .read_pending         (axi_read_pending),
    .write_pending        (axi_write_pending),
    .entry_key            (entry_key),
    .entry_victim_tag     (entry_victim_tag),
    .payload_request      (payload_axi_request),
    .payload_idx          (payload_axi_idx),
    .payload_grant        (payload_axi_grant),
    .payload_rdata        (payload_rdata),
    .issue_valid          (axi_issue_valid),
    .issue_idx            (axi_issue_idx),
    .issue_write          (axi_issue_write),
    .wsent_valid          (axi_wsent_valid),
    .wsent_idx            (axi_wsent_idx),
    .b_valid              (axi_b_valid),
    .b_idx                (axi_b_idx),
    .b_resp               (axi_b_resp),
    .r_valid              (axi_r_valid),
    .r_idx                (axi_r_idx),
    .r_resp               (axi_r_resp),
    .wb_read_valid        (axi_wb_read_valid),
    .wb_read_ready        (axi_wb_read_ready),
    .wb_read_idx          (axi_wb_read_idx),
    .wb_rdata_valid       (axi_wb_rdata_valid),
    .wb_rdata             (axi_wb_rdata),
    .wb_rmask             (axi_wb_rmask),
    .land_valid           (axi_land_valid),
    .land_ready           (axi_land_ready),
    .land_idx             (axi_land_idx),
    .land_data            (axi_land_data),
    .land_done            (axi_land_done),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awlock           (axi_awlock),
    .axi_awcache          (axi_awcache),
    .axi_awprot           (axi_awprot),
    .axi_awqos            (axi_awqos),
    .axi_awregion         (axi_awregion),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arlock           (axi_arlock),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_arqos            (axi_arqos),
    .axi_arregion         (axi_arregion),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast)
  );

  // ---------------------------------------------------------------
  // rate controller
  logic [1:0] freq_request;
  logic [1:0] freq_stopped;
  logic [1:0] freq_done;
  logic       rate_target;

  nk_rate u_rate (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .rst_dfi_n         (rst_dfi_core_n),
    .core_config       (core_config),
    .init_done         (init_done),
    .dfi_ready         (dfi_ready_core),
    .dfi_in_reset      (dfi_in_reset_core),
    .dfi_idle          (dfi_idle_core),
    .sched_idle        (sched_idle),
    .sched_hold        (sched_hold),
    .freq_request      (freq_request),
    .freq_target       (rate_target),
    .freq_stopped      (freq_stopped),
    .freq_done         (freq_done),
    .dfi_switch        (dfi_switch),
    .dfi_slow_active   (dfi_slow_active),
    .rate_current      (rate_current),
    .rate_busy         (rate_busy),
    .rate_count        (rate_count)
  );

  // ---------------------------------------------------------------
  // DFI paths
  nk_dfi u_dfi0 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .rst_power_up_n      (rst_power_up_n),
    .clk_dfi             (clk_dfi),
    .rst_dfi_n           (rst_dfi_n),
    .dfi_config          (dfi_config),
    .dfi_tfaw            (dfi_tfaw),
    .rate_current        (rate_current),
    .cmd_valid           (cmd_valid[0]),
    .cmd_ready           (cmd_ready[0]),
    .cmd                 (cmd[0]),
    .wdata_valid         (wdata_valid[0]),
    .wdata_ready         (wdata_ready[0]),
    .wdata               (wdata[0]),
    .rd_valid            (rd_valid[0]),
    .rd_ready            (rd_ready[0]),
    .rd_data             (rd_data[0]),
    .rd_tag              (rd_tag[0]),
    .read_credits        (read_credits[0]),
    .wr_done_valid       (wr_done_valid[0]),
    .wr_done_idx         (wr_done_idx[0]),
    .lost_valid          (lost_valid[0]),
    .lost_idx            (lost_idx[0]),
    .refresh_request     (refresh_request[0]),
    .dfi_ready           (dfi_ready_core[0]),
    .dfi_idle            (dfi_idle_core[0]),
    .dfi_in_reset        (dfi_in_reset_core[0]),
    .init_complete_core  (dfi_init_complete_core[0]),
    .phyupd_type_core    (phyupd_type_core[1:0]),
    .rddata_partial_core (rddata_partial_core[0]),
    .freq_request        (freq_request[0]),
    .freq_target         (rate_target),
    .freq_stopped        (freq_stopped[0]),
    .freq_done           (freq_done[0]),
    .dfi_row_cmd         (dfi0_row_cmd),
    .dfi_row_bank        (dfi0_row_bank),
    .dfi_row_addr        (dfi0_row_addr),
    .dfi_col_cmd         (dfi0_col_cmd),
    .dfi_col_bank        (dfi0_col_bank),
    .dfi_col_addr        (dfi0_col_addr),
    .dfi_wrdata_en       (dfi0_wrdata_en),
    .dfi_wrdata          (dfi0_wrdata),
    .dfi_rddata_en       (dfi0_rddata_en),
    .dfi_rddata_valid    (dfi0_rddata_valid),
    .dfi_rddata          (dfi0_rddata),
    .dfi_init_start      (dfi0_init_start),
    .dfi_frequency       (dfi0_frequency),
    .dfi_init_complete   (dfi0_init_complete),
    .dfi_ctrlupd_req     (dfi0_ctrlupd_req),
    .dfi_ctrlupd_ack     (dfi0_ctrlupd_ack),
    .dfi_phyupd_req      (dfi0_phyupd_req),
    .dfi_phyupd_type     (dfi0_phyupd_type),
    .dfi_phyupd_ack      (dfi0_phyupd_ack),
    .dfi_lp_ctrl_req     (dfi0_lp_ctrl_req),
    .dfi_lp_ctrl_wakeup  (dfi0_lp_ctrl_wakeup),
    .dfi_lp_ctrl_ack     (dfi0_lp_ctrl_ack),
    .dfi_dram_clk_disable(dfi0_dram_clk_disable)
  );

  nk_dfi u_dfi1 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .rst_power_up_n      (rst_power_up_n),
    .clk_dfi             (clk_dfi),
    .rst_dfi_n           (rst_dfi_n),
    .dfi_config          (dfi_config),
    .dfi_tfaw            (dfi_tfaw),
    .rate_current        (rate_current),
    .cmd_valid           (cmd_valid[1]),
    .cmd_ready           (cmd_ready[1]),
    .cmd                 (cmd[1]),
    .wdata_valid         (wdata_valid[1]),
    .wdata_ready         (wdata_ready[1]),
    .wdata               (wdata[1]),
    .rd_valid            (rd_valid[1]),
    .rd_ready            (rd_ready[1]),
    .rd_data             (rd_data[1]),
    .rd_tag              (rd_tag[1]),
    .read_credits        (read_credits[1]),
    .wr_done_valid       (wr_done_valid[1]),
    .wr_done_idx         (wr_done_idx[1]),
    .lost_valid          (lost_valid[1]),
    .lost_idx            (lost_idx[1]),
    .refresh_request     (refresh_request[1]),
    .dfi_ready           (dfi_ready_core[1]),
    .dfi_idle            (dfi_idle_core[1]),
    .dfi_in_reset        (dfi_in_reset_core[1]),
    .init_complete_core  (dfi_init_complete_core[1]),
    .phyupd_type_core    (phyupd_type_core[3:2]),
    .rddata_partial_core (rddata_partial_core[1]),
    .freq_request        (freq_request[1]),
    .freq_target         (rate_target),
    .freq_stopped        (freq_stopped[1]),
    .freq_done           (freq_done[1]),
    .dfi_row_cmd         (dfi1_row_cmd),
    .dfi_row_bank        (dfi1_row_bank),
    .dfi_row_addr        (dfi1_row_addr),
    .dfi_col_cmd         (dfi1_col_cmd),
    .dfi_col_bank        (dfi1_col_bank),
    .dfi_col_addr        (dfi1_col_addr),
    .dfi_wrdata_en       (dfi1_wrdata_en),
    .dfi_wrdata          (dfi1_wrdata),
    .dfi_rddata_en       (dfi1_rddata_en),
    .dfi_rddata_valid    (dfi1_rddata_valid),
    .dfi_rddata          (dfi1_rddata),
    .dfi_init_start      (dfi1_init_start),
    .dfi_frequency       (dfi1_frequency),
    .dfi_init_complete   (dfi1_init_complete),
    .dfi_ctrlupd_req     (dfi1_ctrlupd_req),
    .dfi_ctrlupd_ack     (dfi1_ctrlupd_ack),
    .dfi_phyupd_req      (dfi1_phyupd_req),
    .dfi_phyupd_type     (dfi1_phyupd_type),
    .dfi_phyupd_ack      (dfi1_phyupd_ack),
    .dfi_lp_ctrl_req     (dfi1_lp_ctrl_req),
    .dfi_lp_ctrl_wakeup  (dfi1_lp_ctrl_wakeup),
    .dfi_lp_ctrl_ack     (dfi1_lp_ctrl_ack),
    .dfi_dram_clk_disable(dfi1_dram_clk_disable)
  );

endmodule
