include = "signoff/nakuru_hcs.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/nakuru_hcs/synth/synth.v"
def = "build/nakuru_hcs/final/final.def"
gds = "build/nakuru_hcs/final/final.gds"

# Modes, all on one layout
[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories; the kit ships no usable model for three of them
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Scan chain ends in the functional modes
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["fast", "slow"]
reason = "The last flop of each scan chain drives its scan_out pin directly, so the pin shows a functional flop against scan_clk. The tester reads scan_out only in shift mode, where every chain runs on scan_clk, and ignores it in the functional modes."

# Reset pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n", "dfi_rst_n"]
modes = ["shift"]
reason = "In scan shift the reset synchronizers pass their reset pins straight through, so the tester holds every reset and no synchronization applies."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["fast", "slow"]
reason = "core_rst_n is released through u_clocks.u_core_reset_sync. The pin itself reaches the core domain only through the synchronizer's test mux, which passes it when scan_mode is 1."

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["fast", "slow"]
reason = "apb_rst_n is released through u_clocks.u_apb_reset_sync on the APB clock and u_clocks.u_apb_core_reset_sync on the core clock. The pin itself reaches these domains only through the synchronizers' test muxes, which pass it when scan_mode is 1."

[[crossing]]
scheme = "static"
from = ["dfi_rst_n"]
to = ["u_clocks.select_slow"]
reason = "dfi_rst_n clears the DFI clock mux select asynchronously. The select takes a dfi_switch pulse only while u_clocks.u_dfi_core_reset_sync, the core-clock copy of dfi_rst_n, is released, and that copy stays low from the fall of the pin until the second core edge after its rise. At the release of the pin the flop's next state is therefore its reset value, so the release cannot change it. The same copy resets the rate controller's change sequence, so no pulse is pending when the copy is released."

[[crossing]]
scheme = "reset"
from = ["dfi_rst_n"]
modes = ["fast", "slow"]
reason = "dfi_rst_n is released through u_clocks.u_dfi_reset_sync on the DFI clock and u_clocks.u_dfi_core_reset_sync on the core clock, and also clears the first slow stage of the DFI clock mux, which is the start of that enable's own two-flop chain."

# Reset levels reported in other domains
[[crossing]]
scheme = "reset"
from = ["u_clocks.u_core_reset_sync.stage2", "u_clocks.u_dfi_reset_sync.stage2", "u_dfi0.u_sequencer.in_reset_dfi", "u_dfi1.u_sequencer.in_reset_dfi"]
reason = "The synchronized core and DFI resets are sampled as STATUS bits 5 and 6 through two-flop synchronizers in the APB domain. in_reset_dfi marks a DFI group in reset and reaches the core domain through u_sync_in_reset, which resets to 1."

# DFI clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.select_slow", "u_clocks.u_dfi_mux.enable_fast", "u_clocks.u_dfi_mux.enable_slow"]
to = ["u_clocks.u_dfi_mux.fast_stage1", "u_clocks.u_dfi_mux.slow_stage1", "u_clocks.u_fast_enable_sync.stage1", "u_clocks.u_slow_enable_sync.stage1"]
gated_by = ["u_clocks.select_slow"]
reason = "Each source enable of the glitch-free mux passes two falling-edge flops of its own clock, gated by the mux select and interlocked with the other enable. Both enables reach the core domain through u_fast_enable_sync and u_slow_enable_sync, which set dfi_slow_active."

# APB to core and DFI, register updates
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_request", "u_apb.dfi_request"]
to = ["u_apb.u_core_request_sync.stage1", "u_apb.u_dfi_request_sync.stage1"]
reason = "The update request of each four-phase handshake crosses through u_core_request_sync or u_dfi_request_sync. The request is a flop of its own, set with the move to UPDATE_REQUEST and cleared with the move out of it."

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_rate", "u_apb.held_init_base", "u_apb.held_init_count", "u_apb.held_core_bytes"]
to = ["u_apb.core_config"]
reason = "The held words and their written-byte mask are loaded when the core update starts and stay unchanged until the handshake is back in UPDATE_IDLE. core_config takes the masked bytes on the rising edge of the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_apb.dfi_held", "u_apb.dfi_held_bytes"]
to = ["u_apb.dfi_config"]
reason = "The held timing sets and lp_wakeup and their written-byte mask are loaded when the DFI update starts and stay unchanged until the handshake is back in UPDATE_IDLE. dfi_config takes the masked bytes on the rising edge of the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_apb.dfi_held_tfaw", "u_apb.dfi_held_tfaw_bytes"]
to = ["u_apb.dfi_tfaw"]
reason = "The held TFAW word and its written-byte mask are loaded with the held timing sets when the DFI update starts and stay unchanged until the handshake is back in UPDATE_IDLE. dfi_tfaw takes the masked bytes on the rising edge of the synchronized request, in the same cycle as dfi_config."

# Core and DFI to APB, handshakes and status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_ack", "u_apb.core_need", "u_apb.dfi_ack", "u_apb.dfi_need"]
reason = "Acknowledge and need levels of the update handshakes, each through its own two-flop synchronizer in the APB domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.count_gray_core", "u_dfi0.u_core_side.phyupd_type_core", "u_dfi1.u_core_side.phyupd_type_core", "u_dfi0.u_core_side.u_sync_init_complete.q", "u_dfi1.u_core_side.u_sync_init_complete.q", "u_dfi0.u_core_side.u_sync_partial.q", "u_dfi1.u_core_side.u_sync_partial.q", "u_rate.rate_busy", "u_rate.rate_current", "u_tag_path.init_done"]
to = ["u_apb.g_status_sync[*].u_sync.stage1"]
reason = "STATUS bits, one two-flop synchronizer each. The rate change count is Gray coded, and it and the phyupd types are taken only when two samples in a row agree."

# Core to DFI, per group
[[crossing]]
scheme = "synchroniser"
from = ["u_rate.freq_request", "u_rate.freq_target", "u_rate.rate_current", "u_dfi0.u_core_side.dram_self_refresh", "u_dfi1.u_core_side.dram_self_refresh", "u_dfi0.u_core_side.link_state[1]", "u_dfi1.u_core_side.link_state[1]"]
reason = "Rate change request, target and current rate, the self-refresh request and the FIFO link hold, each a level through its own two-flop synchronizer in the DFI domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_dfi0.u_core_side.cmd_wptr_gray", "u_dfi1.u_core_side.cmd_wptr_gray", "u_dfi0.u_core_side.wd_wptr_gray", "u_dfi1.u_core_side.wd_wptr_gray"]
reason = "Gray write pointers of the command and write-data FIFOs. They jump to zero only when the FIFO is cleared while the link holds the DFI side."

[[crossing]]
scheme = "qualified"
from = ["u_dfi0.u_core_side.cmd_words", "u_dfi1.u_core_side.cmd_words"]
to = ["u_dfi0.u_sequencer.cur_op", "u_dfi0.u_sequencer.cur_bank", "u_dfi0.u_sequencer.cur_address", "u_dfi1.u_sequencer.cur_op", "u_dfi1.u_sequencer.cur_bank", "u_dfi1.u_sequencer.cur_address"]
reason = "Command FIFO words. The sequencer loads the head word only while its read pointer differs from the synchronized write pointer (u_sync_cmd_wptr), so the word was written at least two DFI cycles before."

# DFI to core, per group
[[crossing]]
scheme = "synchroniser"
from = ["u_dfi0.u_sequencer.ready_dfi", "u_dfi1.u_sequencer.ready_dfi", "u_dfi0.u_sequencer.init_complete_dfi", "u_dfi1.u_sequencer.init_complete_dfi", "u_dfi0.u_sequencer.self_refresh_dfi", "u_dfi1.u_sequencer.self_refresh_dfi", "u_dfi0.u_sequencer.srx_done_dfi", "u_dfi1.u_sequencer.srx_done_dfi", "u_dfi0.u_sequencer.link_hold_dfi", "u_dfi1.u_sequencer.link_hold_dfi", "u_dfi0.u_sequencer.link_seen_dfi", "u_dfi1.u_sequencer.link_seen_dfi", "u_dfi0.u_sequencer.freq_stopped_dfi", "u_dfi1.u_sequencer.freq_stopped_dfi", "u_dfi0.u_sequencer.freq_done_dfi", "u_dfi1.u_sequencer.freq_done_dfi", "u_dfi0.u_sequencer.rddata_partial_dfi", "u_dfi1.u_sequencer.rddata_partial_dfi", "u_dfi0.u_sequencer.refresh_toggle_dfi", "u_dfi1.u_sequencer.refresh_toggle_dfi", "u_dfi0.u_sequencer.phyupd_toggle_dfi", "u_dfi1.u_sequencer.phyupd_toggle_dfi"]
reason = "Status levels and event toggles of the sequencer, each through its own two-flop synchronizer in the core domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_dfi0.u_sequencer.cmd_rptr_gray", "u_dfi1.u_sequencer.cmd_rptr_gray", "u_dfi0.u_sequencer.wd_sent_gray", "u_dfi1.u_sequencer.wd_sent_gray", "u_dfi0.u_sequencer.rf_wptr_gray", "u_dfi1.u_sequencer.rf_wptr_gray"]
reason = "Gray read pointer of the command FIFO, Gray count of write bursts sent and Gray write pointer of the read-data FIFO, one synchronizer per bit. They jump to zero only when the FIFOs are cleared while the link holds the core side."

[[crossing]]
scheme = "qualified"
from = ["u_dfi0.u_sequencer.phyupd_type_dfi", "u_dfi1.u_sequencer.phyupd_type_dfi"]
to = ["u_dfi0.u_core_side.phyupd_type_core", "u_dfi1.u_core_side.phyupd_type_core"]
reason = "The PHY update type is held from one grant to the next. The core side takes it when the synchronized phyupd toggle (u_sync_phyupd) changes."

# Outputs fixed by the AXI4 transfer format
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "Every AXI4 transfer is one 32-byte sector, and the byte address is the sector address followed by five zero bits."

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst", "axi_arlock", "axi_awlock"]
reason = "Every AXI4 transfer has length 0, size 5 (32 bytes), burst INCR and lock 0."

[[allow]]
what = "constant_output"
names = ["axi_wlast"]
reason = "Every write has a single data beat, which is always the last."

# Inputs that the interface does not use
[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "Every read has a single data beat, so each R beat is the last and the response is complete without axi_rlast."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "The registers are 32-bit words at word addresses and apb_pstrb selects the bytes written, so only apb_paddr[11:2] is decoded."

[[allow]]
what = "unread_input"
names = ["apb_pprot[1]", "apb_pprot[2]"]
reason = "Only the privilege bit apb_pprot[0] is checked. The register file makes no secure or instruction access distinction."

# Directed refresh and four-activate window runs
[[extra_bench]]
top = "nk_refresh_tb"
files = ["tb/nk_tb_pkg.sv", "tb/nk_tb_apb_driver.sv", "tb/nk_tb_axi_memory.sv", "tb/nk_tb_hbm.sv", "tb/nk_tb_scoreboard.sv", "tests/refresh/nk_refresh_tb.sv"]
inc = ["tests/refresh"]
plusargs = [
  "+test=oldest_row_bound +seed=21",
  "+test=oldest_row_bound_fast +seed=27",
  "+test=writes_across_refresh +seed=22",
  "+test=refresh_rate_change +seed=23",
  "+test=refresh_dfi_reset +seed=24",
  "+test=refresh_core_reset +seed=25",
  "+test=stream_2048 +seed=26",
  "+test=tfaw_register +seed=31",
  "+test=tfaw_reopen +seed=32",
  "+test=tfaw_demand +seed=33",
  "+test=tfaw_write_traffic +seed=34",
  "+test=tfaw_rate_change +seed=35",
  "+test=tfaw_dfi_reset +seed=36",
  "+test=tfaw_rel11_software +seed=37",
  "+test=tfaw_zero +seed=38",
  "+test=replay_order_second_reset +seed=41",
  "+test=replay_fill_after_victim +seed=42",
  "+test=partial_write_reopen +seed=43",
  "+test=replay_same_set_srx +seed=44",
  "+test=sr_record_srx_cut +seed=51",
  "+test=sr_record_sre_cut +seed=52",
  "+test=txs_core_reset_in_dfi_reset +seed=53",
  "+test=trfc_refab_core_then_dfi_reset +seed=54",
  "+test=sr_record_dfi_then_core_reset +seed=55",
  "+test=sr_record_core_then_dfi_reset +seed=56",
  "+test=srx_in_core_reset_then_dfi_reset +seed=57 +timeout_us=400",
  "+test=sr_record_apb_reset_overlap +seed=58 +timeout_us=400",
  "+test=core_reset_in_rate_change +seed=61 +timeout_us=400",
  "+test=dfi_reset_at_clock_switch +seed=62 +timeout_us=250",
  "+test=twl_clamp_wtr_wr +seed=71",
  "+test=apb_reset_partial_write +seed=72",
  "+test=apb_reset_ctrl_write +seed=73",
]
