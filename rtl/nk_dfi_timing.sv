// DRAM timing counters of one pseudo-channel
module nk_dfi_timing
  import nk_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timing_t    timing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] bank,
  input  logic       do_act,
  input  logic       do_pre,
  input  logic       do_prea,
  input  logic       do_ref,
  input  logic       do_rd,
  input  logic       do_wr,
  input  logic       do_srx,
  output logic       act_ok,
  output logic       pre_ok,
  output logic       rd_ok,
  output logic       wr_ok,
  output logic       prea_ok,
  output logic       ref_ok
);

  // A counter holds the cycles still to wait after the decision cycle, so a
  // rule of t cycles loads t - 1 and the command may go when it reads zero.
  logic [15:0][7:0] act_wait;
  logic [15:0][8:0] pre_wait;
  logic [15:0][7:0] col_wait;
  logic [3:0][8:0]  rd_wait;
  logic [3:0][7:0]  wr_wait;
  logic [7:0]       rrd_wait;
  logic [7:0]       rfc_wait;

  logic [7:0] rp_load;
  logic [7:0] ras_load;
  logic [7:0] rtp_load;
  logic [8:0] wr_pre_load;
  logic [7:0] rcd_load;
  logic [7:0] ccds_load;
  logic [7:0] ccdl_load;
  logic [8:0] wtr_load;
  logic [7:0] rtw_load;
  logic [7:0] rrd_load;
  logic [7:0] rfc_load;
  logic [1:0] group;
  logic       all_precharge_ok;
  logic       all_act_ok;

  function automatic logic [7:0] less_one(input logic [7:0] value);
    return (value == 8'd0) ? 8'd0 : value - 8'd1;
  endfunction

  function automatic logic [8:0] later(input logic [8:0] count, input logic load,
                                       input logic [8:0] value);
    logic [8:0] next;
    next = (count == 9'd0) ? 9'd0 : count - 9'd1;
    return (load && (value > next)) ? value : next;
  endfunction

  // loads of the selected timing set
  assign rp_load     = less_one(timing.t_rp);
  assign ras_load    = less_one(timing.t_ras);
  assign rtp_load    = less_one(timing.t_rtp);
  assign rcd_load    = less_one(timing.t_rcd);
  assign ccds_load   = less_one(timing.t_ccds);
  assign ccdl_load   = less_one(timing.t_ccdl);
  assign rtw_load    = less_one(timing.t_rtw);
  assign rrd_load    = less_one(timing.t_rrd);
  assign rfc_load    = less_one(timing.t_rfc);
  assign group       = bank[3:2];

  // The write burst ends tWL + 1 cycles after the WR, and tWR and tWTR count
  // from there.
  assign wr_pre_load = 9'(timing.t_wl) + 9'(timing.t_wr);
  assign wtr_load    = 9'(timing.t_wl) + 9'(timing.t_wtr);

  // count down and load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_wait <= '0;
      pre_wait <= '0;
      col_wait <= '0;
      rd_wait  <= '0;
      wr_wait  <= '0;
      rrd_wait <= '0;
      rfc_wait <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        act_wait[b] <= 8'(later(9'(act_wait[b]), do_prea || (do_pre && (bank == 4'(b))), 9'(rp_load)));
        col_wait[b] <= 8'(later(9'(col_wait[b]), do_act && (bank == 4'(b)), 9'(rcd_load)));
        if (bank == 4'(b) && do_act) begin
          pre_wait[b] <= later(pre_wait[b], 1'b1, 9'(ras_load));
        end else if (bank == 4'(b) && do_rd) begin
          pre_wait[b] <= later(pre_wait[b], 1'b1, 9'(rtp_load));
        end else begin
          pre_wait[b] <= later(pre_wait[b], bank == 4'(b) && do_wr, wr_pre_load);
        end
      end

      for (int g = 0; g < 4; g++) begin
        if (do_rd) begin
          rd_wait[g] <= later(rd_wait[g], 1'b1, 9'((group == 2'(g)) ? ccdl_load : ccds_load));
          wr_wait[g] <= 8'(later(9'(wr_wait[g]), 1'b1, 9'(rtw_load)));
        end else begin
          rd_wait[g] <= later(rd_wait[g], do_wr, wtr_load);
          wr_wait[g] <= 8'(later(9'(wr_wait[g]), do_wr, 9'((group == 2'(g)) ? ccdl_load : ccds_load)));
        end
      end

      rrd_wait <= 8'(later(9'(rrd_wait), do_act, 9'(rrd_load)));
      rfc_wait <= 8'(later(9'(rfc_wait), do_ref || do_srx, 9'(rfc_load)));
    end
  end

  // all-bank checks
  always_comb begin
    all_precharge_ok = 1'b1;
    all_act_ok       = 1'b1;
    for (int b = 0; b < 16; b++) begin
      if (pre_wait[b] != 9'd0) begin
        all_precharge_ok = 1'b0;
      end
      if (act_wait[b] != 8'd0) begin
        all_act_ok = 1'b0;
      end
    end
  end

  assign act_ok  = (act_wait[bank] == 8'd0) && (rrd_wait == 8'd0) && (rfc_wait == 8'd0);
  assign pre_ok  = (pre_wait[bank] == 9'd0) && (rfc_wait == 8'd0);
  assign rd_ok   = (col_wait[bank] == 8'd0) && (rd_wait[group] == 9'd0) && (rfc_wait == 8'd0);
  assign wr_ok   = (col_wait[bank] == 8'd0) && (wr_wait[group] == 8'd0) && (rfc_wait == 8'd0);
  assign prea_ok = all_precharge_ok && (rfc_wait == 8'd0);
  assign ref_ok  = all_act_ok && (rfc_wait == 8'd0);

endmodule
