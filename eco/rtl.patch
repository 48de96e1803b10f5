diff -ruN a/rtl/nakuru_hcs.sv b/rtl/nakuru_hcs.sv
--- a/rtl/nakuru_hcs.sv	2026-12-22 16:48:21.219668779 +0000
+++ b/rtl/nakuru_hcs.sv	2026-12-22 16:48:21.223915101 +0000
@@ -179,6 +179,7 @@
   // configuration and status
   core_config_t core_config;
   dfi_config_t  dfi_config;
+  logic [15:0]  dfi_tfaw;
   logic         rate_current;
   logic         rate_busy;
   logic [15:0]  rate_count;
@@ -207,6 +208,7 @@
     .apb_pslverr          (apb_pslverr),
     .core_config          (core_config),
     .dfi_config           (dfi_config),
+    .dfi_tfaw             (dfi_tfaw),
     .rate_current         (rate_current),
     .rate_busy            (rate_busy),
     .rate_count           (rate_count),
@@ -777,6 +779,7 @@
     .clk_dfi             (clk_dfi),
     .rst_dfi_n           (rst_dfi_n),
     .dfi_config          (dfi_config),
+    .dfi_tfaw            (dfi_tfaw),
     .rate_current        (rate_current),
     .cmd_valid           (cmd_valid[0]),
     .cmd_ready           (cmd_ready[0]),
@@ -835,6 +838,7 @@
     .clk_dfi             (clk_dfi),
     .rst_dfi_n           (rst_dfi_n),
     .dfi_config          (dfi_config),
+    .dfi_tfaw            (dfi_tfaw),
     .rate_current        (rate_current),
     .cmd_valid           (cmd_valid[1]),
     .cmd_ready           (cmd_ready[1]),
diff -ruN a/rtl/nk_apb.sv b/rtl/nk_apb.sv
--- a/rtl/nk_apb.sv	2026-12-22 16:48:21.219715426 +0000
+++ b/rtl/nk_apb.sv	2026-12-22 16:48:21.223996954 +0000
@@ -20,6 +20,7 @@
   output logic         apb_pslverr,
   output core_config_t core_config,
   output dfi_config_t  dfi_config,
+  output logic [15:0]  dfi_tfaw,
   input  logic         rate_current,
   input  logic         rate_busy,
   input  logic [15:0]  rate_count,
@@ -39,6 +40,8 @@
   localparam logic [31:0] SLOW_T1_RESET    = 32'h0205_0201;
   localparam logic [31:0] SLOW_T2_RESET    = 32'h0206_0202;
   localparam logic [31:0] SLOW_REF_RESET   = 32'h0070_0618;
+  // four-activate window: [7:0] fast, [15:8] slow, in DFI cycles of each rate
+  localparam logic [15:0] TFAW_RESET       = 16'h070D;
 
   // register word index (address bits [11:2])
   localparam logic [9:0] INDEX_CTRL       = 10'd0;
@@ -48,6 +51,8 @@
   localparam logic [9:0] INDEX_FAST_T0    = 10'd4;
   localparam logic [9:0] INDEX_SLOW_T0    = 10'd8;
   localparam logic [9:0] INDEX_LAST       = 10'd11;
+  // 0x030 stays unmapped; TFAW takes the next word
+  localparam logic [9:0] INDEX_TFAW       = 10'd13;
 
   // timing set as four register words
   function automatic logic [31:0] timing_word(input timing_t timing, input logic [1:0] word);
@@ -131,6 +136,7 @@
   logic [20:0] init_count;
   timing_t     fast_timing;
   timing_t     slow_timing;
+  logic [15:0] tfaw;
 
   logic [9:0]  index;
   logic        access;
@@ -145,7 +151,7 @@
 
   assign index  = apb_paddr[11:2];
   assign access = apb_psel && apb_penable;
-  assign mapped = index <= INDEX_LAST;
+  assign mapped = (index <= INDEX_LAST) || (index == INDEX_TFAW);
 
   // error and wait rules
   assign write_error = !mapped || (index == INDEX_STATUS) || !apb_pprot[0];
@@ -194,6 +200,7 @@
       10'd8, 10'd9, 10'd10, 10'd11: begin
         read_word = timing_word(slow_timing, index[1:0]);
       end
+      INDEX_TFAW:       read_word = {16'd0, tfaw};
       default:          read_word = 32'd0;
     endcase
   end
@@ -210,6 +217,7 @@
       init_count     <= INIT_COUNT_RESET[20:0];
       fast_timing    <= FAST_RESET;
       slow_timing    <= SLOW_RESET;
+      tfaw           <= TFAW_RESET;
     end else if (write_take) begin
       case (index)
         INDEX_CTRL: begin
@@ -218,6 +226,7 @@
         end
         INDEX_INIT_BASE:  init_base  <= write_word[19:0];
         INDEX_INIT_COUNT: init_count <= write_word[20:0];
+        INDEX_TFAW:       tfaw       <= write_word[15:0];
         default: begin
           if (index[3:2] == INDEX_FAST_T0[3:2]) begin
             fast_timing <= timing_update(fast_timing, index[1:0], write_word);
@@ -359,6 +368,7 @@
   logic [19:0]   held_init_base;
   logic [20:0]   held_init_count;
   dfi_config_t   dfi_held;
+  logic [15:0]   dfi_held_tfaw;
 
   assign core_start = (core_state == UPDATE_IDLE) && (core_pending || core_need_sync) && !core_ack_sync;
   assign dfi_start  = (dfi_state == UPDATE_IDLE) && (dfi_pending || dfi_need_sync) && !dfi_ack_sync;
@@ -432,6 +442,7 @@
       dfi_held.fast      <= fast_timing;
       dfi_held.slow      <= slow_timing;
       dfi_held.lp_wakeup <= ctrl_lp_wakeup;
+      dfi_held_tfaw      <= tfaw;
     end
   end
 
@@ -498,11 +509,13 @@
       dfi_ack    <= 1'b0;
       dfi_need   <= 1'b1;
       dfi_config <= DFI_RESET;
+      dfi_tfaw   <= TFAW_RESET;
     end else begin
       dfi_ack <= dfi_request_sync;
       if (dfi_request_sync && !dfi_ack) begin
         dfi_need   <= 1'b0;
         dfi_config <= dfi_held;
+        dfi_tfaw   <= dfi_held_tfaw;
       end
     end
   end
diff -ruN a/rtl/nk_dfi.sv b/rtl/nk_dfi.sv
--- a/rtl/nk_dfi.sv	2026-12-22 16:48:21.220083115 +0000
+++ b/rtl/nk_dfi.sv	2026-12-22 16:48:21.224304571 +0000
@@ -7,6 +7,7 @@
   input  logic             clk_dfi,
   input  logic             rst_dfi_n,
   input  dfi_config_t      dfi_config,
+  input  logic [15:0]      dfi_tfaw,
   input  logic             rate_current,
 
   // scheduler
@@ -189,6 +190,7 @@
     .clk_dfi              (clk_dfi),
     .rst_dfi_n            (rst_dfi_n),
     .dfi_config           (dfi_config),
+    .dfi_tfaw             (dfi_tfaw),
     .rate_current         (rate_current),
     .freq_request         (freq_request),
     .freq_target          (freq_target),
diff -ruN a/rtl/nk_dfi_sequencer.sv b/rtl/nk_dfi_sequencer.sv
--- a/rtl/nk_dfi_sequencer.sv	2026-12-22 16:48:21.220303188 +0000
+++ b/rtl/nk_dfi_sequencer.sv	2026-12-22 16:48:21.224577323 +0000
@@ -5,6 +5,7 @@
   input  logic             clk_dfi,
   input  logic             rst_dfi_n,
   input  dfi_config_t      dfi_config,
+  input  logic [15:0]      dfi_tfaw,
 
   // core-domain levels
   input  logic             rate_current,
@@ -107,6 +108,7 @@
   logic        dram_active_sync;
   logic        hold_rfc;
   timing_t     timing;
+  logic [7:0]  t_faw;
 
   logic [7:0]   rddata_valid_q;
   logic [255:0] rddata_q;
@@ -237,6 +239,7 @@
   );
 
   assign timing = rate_sync ? dfi_config.slow : dfi_config.fast;
+  assign t_faw  = rate_sync ? dfi_tfaw[15:8] : dfi_tfaw[7:0];
 
   // input registers
   always_ff @(posedge clk_dfi) begin
@@ -331,6 +334,7 @@
     .clk     (clk_dfi),
     .rst_n   (rst_dfi_n),
     .timing  (timing),
+    .t_faw   (t_faw),
     .bank    (cur_bank),
     .do_act  (do_act),
     .do_pre  (do_pre),
diff -ruN a/rtl/nk_dfi_timing.sv b/rtl/nk_dfi_timing.sv
--- a/rtl/nk_dfi_timing.sv	2026-12-22 16:48:21.220356718 +0000
+++ b/rtl/nk_dfi_timing.sv	2026-12-22 16:48:21.224630252 +0000
@@ -7,6 +7,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  timing_t    timing,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [7:0] t_faw,
   input  logic [3:0] bank,
   input  logic       do_act,
   input  logic       do_pre,
@@ -36,6 +37,10 @@
   logic [3:0][7:0]  wr_wait;
   logic [7:0]       rrd_wait;
   logic [7:0]       rfc_wait;
+  // four-activate window: the last four ACTs, the pointer naming the oldest
+  logic [3:0][7:0]  faw_wait;
+  logic [1:0]       faw_pointer;
+  logic             faw_ok;
 
   logic [15:0] bank_hit;
   logic [15:0] bank_done;
@@ -127,7 +132,30 @@
     end
   end
 
-  assign act_ok  = bank_done[bank] && (rrd_wait[7:1] == 7'd0) && (rfc_wait[7:1] == 7'd0);
+  // Each ACT loads tFAW into the counter at the pointer and advances it, so
+  // an ACT waits until the fourth ACT before it is tFAW cycles old. A value
+  // written later applies to later ACTs; running counters keep their load.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      faw_wait    <= '0;
+      faw_pointer <= 2'd0;
+    end else begin
+      for (int w = 0; w < 4; w++) begin
+        if (do_act && (faw_pointer == 2'(w))) begin
+          faw_wait[w] <= t_faw;
+        end else begin
+          faw_wait[w] <= 8'(count_down(9'(faw_wait[w])));
+        end
+      end
+      if (do_act) begin
+        faw_pointer <= faw_pointer + 2'd1;
+      end
+    end
+  end
+
+  assign faw_ok  = (faw_wait[faw_pointer][7:1] == 7'd0);
+
+  assign act_ok  = bank_done[bank] && (rrd_wait[7:1] == 7'd0) && (rfc_wait[7:1] == 7'd0) && faw_ok;
   assign pre_ok  = pre_done[bank] && (rfc_wait[7:1] == 7'd0);
   assign rd_ok   = bank_done[bank] && (rd_wait[group][8:1] == 8'd0) && (rfc_wait[7:1] == 7'd0);
   assign wr_ok   = bank_done[bank] && (wr_wait[group][7:1] == 7'd0) && (rfc_wait[7:1] == 7'd0);
