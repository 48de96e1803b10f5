// DFI path of one pseudo-channel
module nk_dfi
  import nk_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rst_power_up_n,
  input  logic             clk_dfi,
  input  logic             rst_dfi_n,
  input  dfi_config_t      dfi_config,
  input  logic [15:0]      dfi_tfaw,
  input  logic             rate_current,

  // scheduler
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  dfi_cmd_t         cmd,
  output logic [6:0]       read_credits,
  output logic             refresh_request,

  // write buffer
  input  logic             wdata_valid,
  output logic             wdata_ready,
  input  logic [255:0]     wdata,

  // response
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [255:0]     rd_data,
  output read_tag_t        rd_tag,

  // queue
  output logic             wr_done_valid,
  output logic [IDX_W-1:0] wr_done_idx,
  output logic             lost_valid,
  output logic [IDX_W-1:0] lost_idx,

  // status and rate change
  output logic             dfi_ready,
  output logic             dfi_idle,
  output logic             dfi_in_reset,
  output logic             init_complete_core,
  output logic [1:0]       phyupd_type_core,
  output logic             rddata_partial_core,
  input  logic             freq_request,
  input  logic             freq_target,
  output logic             freq_stopped,
  output logic             freq_done,

  // DFI
  output logic [2:0]       dfi_row_cmd,
  output logic [3:0]       dfi_row_bank,
  output logic [14:0]      dfi_row_addr,
  output logic [1:0]       dfi_col_cmd,
  output logic [3:0]       dfi_col_bank,
  output logic [4:0]       dfi_col_addr,
  output logic [7:0]       dfi_wrdata_en,
  output logic [255:0]     dfi_wrdata,
  output logic [7:0]       dfi_rddata_en,
  input  logic [7:0]       dfi_rddata_valid,
  input  logic [255:0]     dfi_rddata,
  output logic             dfi_init_start,
  output logic [4:0]       dfi_frequency,
  input  logic             dfi_init_complete,
  output logic             dfi_ctrlupd_req,
  input  logic             dfi_ctrlupd_ack,
  input  logic             dfi_phyupd_req,
  input  logic [1:0]       dfi_phyupd_type,
  output logic             dfi_phyupd_ack,
  output logic             dfi_lp_ctrl_req,
  output logic [3:0]       dfi_lp_ctrl_wakeup,
  input  logic             dfi_lp_ctrl_ack,
  output logic             dfi_dram_clk_disable
);

  logic [7:0][21:0] cmd_words;
  logic [3:0]       cmd_wptr_gray;
  logic [3:0]       cmd_rptr_gray;

  logic             wd_write;
  logic [5:0]       wd_waddr;
  logic [6:0]       wd_wptr_gray;
  logic             wd_read;
  logic [5:0]       wd_raddr;
  logic [255:0]     wd_rdata;
  logic [6:0]       wd_sent_gray;

  logic             rf_write;
  logic [5:0]       rf_waddr;
  logic [255:0]     rf_wdata;
  logic [6:0]       rf_wptr_gray;
  logic             rf_read;
  logic [5:0]       rf_raddr;

  logic             link_hold_core;
  logic             dram_self_refresh;
  logic             link_hold_dfi;
  logic             link_seen_dfi;
  logic             in_reset_dfi;
  logic             ready_dfi;
  logic             self_refresh_dfi;
  logic             srx_done_dfi;
  logic             refresh_toggle_dfi;
  logic             init_complete_dfi;
  logic             phyupd_toggle_dfi;
  logic [1:0]       phyupd_type_dfi;
  logic             rddata_partial_dfi;
  logic             freq_stopped_dfi;
  logic             freq_done_dfi;

  nk_dfi_core_side u_core_side (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .rst_power_up_n      (rst_power_up_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd                 (cmd),
    .wdata_valid         (wdata_valid),
    .wdata_ready         (wdata_ready),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_tag              (rd_tag),
    .read_credits        (read_credits),
    .wr_done_valid       (wr_done_valid),
    .wr_done_idx         (wr_done_idx),
    .lost_valid          (lost_valid),
    .lost_idx            (lost_idx),
    .refresh_request     (refresh_request),
    .dfi_ready           (dfi_ready),
    .dfi_idle            (dfi_idle),
    .dfi_in_reset        (dfi_in_reset),
    .init_complete_core  (init_complete_core),
    .phyupd_type_core    (phyupd_type_core),
    .rddata_partial_core (rddata_partial_core),
    .freq_request        (freq_request),
    .freq_stopped        (freq_stopped),
    .freq_done           (freq_done),
    .cmd_words           (cmd_words),
    .cmd_wptr_gray       (cmd_wptr_gray),
    .cmd_rptr_gray       (cmd_rptr_gray),
    .wd_write            (wd_write),
    .wd_waddr            (wd_waddr),
    .wd_wptr_gray        (wd_wptr_gray),
    .wd_sent_gray        (wd_sent_gray),
    .rf_read             (rf_read),
    .rf_raddr            (rf_raddr),
    .rf_wptr_gray        (rf_wptr_gray),
    .link_hold_core      (link_hold_core),
    .dram_self_refresh   (dram_self_refresh),
    .link_hold_dfi       (link_hold_dfi),
    .link_seen_dfi       (link_seen_dfi),
    .in_reset_dfi        (in_reset_dfi),
    .ready_dfi           (ready_dfi),
    .self_refresh_dfi    (self_refresh_dfi),
    .srx_done_dfi        (srx_done_dfi),
    .refresh_toggle_dfi  (refresh_toggle_dfi),
    .init_complete_dfi   (init_complete_dfi),
    .phyupd_toggle_dfi   (phyupd_toggle_dfi),
    .phyupd_type_dfi     (phyupd_type_dfi),
    .rddata_partial_dfi  (rddata_partial_dfi),
    .freq_stopped_dfi    (freq_stopped_dfi),
    .freq_done_dfi       (freq_done_dfi)
  );

  // write data, core to DFI
  nk_dfi_lanes u_write_lanes (
    .write_clk     (clk_core),
    .write_enable  (wd_write),
    .write_address (wd_waddr),
    .write_data    (wdata),
    .read_clk      (clk_dfi),
    .read_enable   (wd_read),
    .read_address  (wd_raddr),
    .read_data     (wd_rdata)
  );

  // read data, DFI to core
  nk_dfi_lanes u_read_lanes (
    .write_clk     (clk_dfi),
    .write_enable  (rf_write),
    .write_address (rf_waddr),
    .write_data    (rf_wdata),
    .read_clk      (clk_core),
    .read_enable   (rf_read),
    .read_address  (rf_raddr),
    .read_data     (rd_data)
  );

  nk_dfi_sequencer u_sequencer (
    .clk_dfi              (clk_dfi),
    .rst_dfi_n            (rst_dfi_n),
    .dfi_config           (dfi_config),
    .dfi_tfaw             (dfi_tfaw),
    .rate_current         (rate_current),
    .freq_request         (freq_request),
    .freq_target          (freq_target),
    .link_hold_core       (link_hold_core),
    .dram_self_refresh    (dram_self_refresh),
    .cmd_words            (cmd_words),
    .cmd_wptr_gray        (cmd_wptr_gray),
    .cmd_rptr_gray        (cmd_rptr_gray),
    .wd_wptr_gray         (wd_wptr_gray),
    .wd_read              (wd_read),
    .wd_raddr             (wd_raddr),
    .wd_rdata             (wd_rdata),
    .wd_sent_gray         (wd_sent_gray),
    .rf_write             (rf_write),
    .rf_waddr             (rf_waddr),
    .rf_wdata             (rf_wdata),
    .rf_wptr_gray         (rf_wptr_gray),
    .link_hold_dfi        (link_hold_dfi),
    .link_seen_dfi        (link_seen_dfi),
    .in_reset_dfi         (in_reset_dfi),
    .ready_dfi            (ready_dfi),
    .self_refresh_dfi     (self_refresh_dfi),
    .srx_done_dfi         (srx_done_dfi),
    .refresh_toggle_dfi   (refresh_toggle_dfi),
    .init_complete_dfi    (init_complete_dfi),
    .phyupd_toggle_dfi    (phyupd_toggle_dfi),
    .phyupd_type_dfi      (phyupd_type_dfi),
    .rddata_partial_dfi   (rddata_partial_dfi),
    .freq_stopped_dfi     (freq_stopped_dfi),
    .freq_done_dfi        (freq_done_dfi),
    .dfi_row_cmd          (dfi_row_cmd),
    .dfi_row_bank         (dfi_row_bank),
    .dfi_row_addr         (dfi_row_addr),
    .dfi_col_cmd          (dfi_col_cmd),
    .dfi_col_bank         (dfi_col_bank),
    .dfi_col_addr         (dfi_col_addr),
    .dfi_wrdata_en        (dfi_wrdata_en),
    .dfi_wrdata           (dfi_wrdata),
    .dfi_rddata_en        (dfi_rddata_en),
    .dfi_rddata_valid     (dfi_rddata_valid),
    .dfi_rddata           (dfi_rddata),
    .dfi_init_start       (dfi_init_start),
    .dfi_frequency        (dfi_frequency),
    .dfi_init_complete    (dfi_init_complete),
    .dfi_ctrlupd_req      (dfi_ctrlupd_req),
    .dfi_ctrlupd_ack      (dfi_ctrlupd_ack),
    .dfi_phyupd_req       (dfi_phyupd_req),
    .dfi_phyupd_type      (dfi_phyupd_type),
    .dfi_phyupd_ack       (dfi_phyupd_ack),
    .dfi_lp_ctrl_req      (dfi_lp_ctrl_req),
    .dfi_lp_ctrl_wakeup   (dfi_lp_ctrl_wakeup),
    .dfi_lp_ctrl_ack      (dfi_lp_ctrl_ack),
    .dfi_dram_clk_disable (dfi_dram_clk_disable)
  );

endmodule
