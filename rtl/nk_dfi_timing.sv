// DRAM timing counters of one pseudo-channel
module nk_dfi_timing
  import nk_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timing_t    timing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] t_faw,
  input  logic [3:0] bank,
  input  logic       do_act,
  input  logic       do_pre,
  input  logic       do_prea,
  input  logic       do_ref,
  input  logic       do_rd,
  input  logic       do_wr,
  input  logic       do_srx,
  input  logic       hold_rfc,
  output logic       act_ok,
  output logic       pre_ok,
  output logic       rd_ok,
  output logic       wr_ok,
  output logic       prea_ok,
  output logic       ref_ok
);

  // A rule of t cycles loads t in the decision cycle, and the command may go
  // once the counter reads 1 or 0.
  //
  // One counter per bank serves tRCD after ACT and tRP after PRE or PREA. A
  // bank is closed by the precharge, so the tRCD left over is never needed
  // again, and ACT itself waits for the counter to run out.
  logic [15:0][7:0] bank_wait;
  logic [15:0][8:0] pre_wait;
  logic [3:0][8:0]  rd_wait;
  logic [3:0][7:0]  wr_wait;
  logic [7:0]       rrd_wait;
  logic [7:0]       rfc_wait;
  // four-activate window: the last four ACTs, the pointer naming the oldest
  logic [3:0][7:0]  faw_wait;
  logic [1:0]       faw_pointer;
  logic             faw_ok;

  logic [15:0] bank_hit;
  logic [15:0] bank_done;
  logic [15:0] pre_done;
  logic [8:0]  pre_current;
  logic [8:0]  pre_value;
  logic        pre_load;
  logic        pre_raise;
  logic [8:0]  wr_pre_value;
  logic [8:0]  wtr_value;
  logic [1:0]  group;

  function automatic logic [8:0] count_down(input logic [8:0] count);
    return (count == 9'd0) ? 9'd0 : count - 9'd1;
  endfunction

  // keep the larger of the loaded rule and the remaining wait
  function automatic logic [8:0] later(input logic [8:0] count, input logic load,
                                       input logic [8:0] value);
    return (load && (value >= count)) ? value : count_down(count);
  endfunction

  // The write burst ends tWL + 1 cycles after the WR, and tWR and tWTR count
  // from there.
  assign wr_pre_value = 9'(timing.t_wl) + 9'(timing.t_wr) + 9'd1;
  assign wtr_value    = 9'(timing.t_wl) + 9'(timing.t_wtr) + 9'd1;
  assign group        = bank[3:2];

  // decode the addressed bank
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_hit[b]  = (bank == 4'(b));
      bank_done[b] = (bank_wait[b][7:1] == 7'd0);
      pre_done[b]  = (pre_wait[b][8:1] == 8'd0);
    end
  end

  // One bank takes a load per cycle, so one compare serves all sixteen.
  assign pre_current = pre_wait[bank];
  assign pre_load    = do_act || do_rd || do_wr;
  assign pre_value   = do_act ? 9'(timing.t_ras) : (do_rd ? 9'(timing.t_rtp) : wr_pre_value);
  assign pre_raise   = pre_load && (pre_value >= pre_current);

  // count down and load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wait <= '0;
      pre_wait  <= '0;
      rd_wait   <= '0;
      wr_wait   <= '0;
      rrd_wait  <= '0;
      rfc_wait  <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (do_prea || (do_pre && bank_hit[b])) begin
          bank_wait[b] <= timing.t_rp;
        end else if (do_act && bank_hit[b]) begin
          bank_wait[b] <= timing.t_rcd;
        end else begin
          bank_wait[b] <= 8'(count_down(9'(bank_wait[b])));
        end
        if (pre_raise && bank_hit[b]) begin
          pre_wait[b] <= pre_value;
        end else begin
          pre_wait[b] <= count_down(pre_wait[b]);
        end
      end

      for (int g = 0; g < 4; g++) begin
        if (do_rd) begin
          rd_wait[g] <= later(rd_wait[g], 1'b1, 9'((group == 2'(g)) ? timing.t_ccdl : timing.t_ccds));
          wr_wait[g] <= 8'(later(9'(wr_wait[g]), 1'b1, 9'(timing.t_rtw)));
        end else begin
          rd_wait[g] <= later(rd_wait[g], do_wr, wtr_value);
          wr_wait[g] <= 8'(later(9'(wr_wait[g]), do_wr, 9'((group == 2'(g)) ? timing.t_ccdl : timing.t_ccds)));
        end
      end

      if (do_act) begin
        rrd_wait <= timing.t_rrd;
      end else begin
        rrd_wait <= 8'(count_down(9'(rrd_wait)));
      end
      if (do_ref || do_srx || hold_rfc) begin
        rfc_wait <= timing.t_rfc;
      end else begin
        rfc_wait <= 8'(count_down(9'(rfc_wait)));
      end
    end
  end

  // Each ACT loads tFAW into the counter at the pointer and advances it, so
  // an ACT waits until the fourth ACT before it is tFAW cycles old. A value
  // written later applies to later ACTs; running counters keep their load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faw_wait    <= '0;
      faw_pointer <= 2'd0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (do_act && (faw_pointer == 2'(w))) begin
          faw_wait[w] <= t_faw;
        end else begin
          faw_wait[w] <= 8'(count_down(9'(faw_wait[w])));
        end
      end
      if (do_act) begin
        faw_pointer <= faw_pointer + 2'd1;
      end
    end
  end

  assign faw_ok  = (faw_wait[faw_pointer][7:1] == 7'd0);

  assign act_ok  = bank_done[bank] && (rrd_wait[7:1] == 7'd0) && (rfc_wait[7:1] == 7'd0) && faw_ok;
  assign pre_ok  = pre_done[bank] && (rfc_wait[7:1] == 7'd0);
  assign rd_ok   = bank_done[bank] && (rd_wait[group][8:1] == 8'd0) && (rfc_wait[7:1] == 7'd0);
  assign wr_ok   = bank_done[bank] && (wr_wait[group][7:1] == 7'd0) && (rfc_wait[7:1] == 7'd0);
  assign prea_ok = (pre_done == 16'hffff) && (rfc_wait[7:1] == 7'd0);
  assign ref_ok  = (bank_done == 16'hffff) && (rfc_wait[7:1] == 7'd0);

endmodule
