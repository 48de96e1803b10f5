# Nakuru-HCS functional modes

source [file join [file dirname [info script]] common.sdc]

# DFI clock
set_clock_gating_check -setup 0 -hold 0 $dfi_mux_gates
# The mode picks the mux source through the master of dfi_clk, not by case analysis on the mux enables, so that the gating checks on both mux gates stay timed.
# The clock is combinational, because the timer otherwise traces its late source latency through the enable flops and adds about 400 ps.
create_generated_clock -name dfi_clk -source [get_ports $dfi_source] -master_clock $dfi_source -combinational $dfi_mux_output
set_clock_uncertainty -setup $dfi_uncertainty [get_clocks dfi_clk]
set_clock_uncertainty -hold  10 [get_clocks dfi_clk]

# Functional clocks on every domain
# The scan muxes pass the functional clocks and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

# L2 port
set core_arrival [at_mean_arrival core_clk]
set l2_inputs  [get_ports l2_* -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay  {*}$core_arrival -max 455 $l2_inputs
set_input_delay  {*}$core_arrival -min 0   $l2_inputs
set_output_delay {*}$core_arrival -max 455 $l2_outputs
set_output_delay {*}$core_arrival -min 0   $l2_outputs

# AXI4 manager
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$core_arrival -max 410 $axi_inputs
set_input_delay  {*}$core_arrival -min 0   $axi_inputs
set_output_delay {*}$core_arrival -max 410 $axi_outputs
set_output_delay {*}$core_arrival -min 0   $axi_outputs

# DFI groups
set dfi_arrival [at_mean_arrival dfi_clk]
set dfi_inputs  [get_ports {dfi0_* dfi1_*} -filter "direction == input"]
set dfi_outputs [get_ports {dfi0_* dfi1_*} -filter "direction == output"]
set_input_delay  {*}$dfi_arrival -max $dfi_budget $dfi_inputs
set_input_delay  {*}$dfi_arrival -min 0           $dfi_inputs
set_output_delay {*}$dfi_arrival -max $dfi_budget $dfi_outputs
set_output_delay {*}$dfi_arrival -min 0           $dfi_outputs

# APB port
set apb_arrival [at_mean_arrival apb_clk]
set apb_inputs  [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay  {*}$apb_arrival -max 5500 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 5500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# Resets
# Every reset is asserted asynchronously and released by its synchronizer, whose release is timed as an ordinary path from the last stage. The assertion has to reach every flop within three cycles of its domain, so it keeps that bound and no hold check. The gated valid and ready ports have a tighter bound below.
set_max_delay 30000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports apb_rst_n]
set_max_delay 2727 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay [expr {3 * $dfi_period}] -ignore_clock_latency -from [get_ports dfi_rst_n]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports dfi_rst_n]

# Reset assertion to the gated valid and ready ports
# Time the clear arcs of the flops, since the gating terms come from the synchronizers' cleared outputs and some timers skip those arcs by default.
set ::sta_preset_clear_arcs_enabled 1
set core_gated [get_ports {l2_req_ready l2_rsp_valid axi_awvalid axi_arvalid axi_wvalid axi_bready axi_rready}]
# Bound each pin by one period, so that a reset falling at a rising edge holds the ports low by the next edge. The output delay takes the port budget off the bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_gated
# The same rule for the APB port, with its 10 ns period and 5.5 ns output budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_ports apb_pready]

# Scan ports, held by the tester in these modes
set scan_arrival [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$scan_arrival -max 5500 $scan_inputs
set_input_delay  {*}$scan_arrival -min 0    $scan_inputs
set_output_delay {*}$scan_arrival -max 5500 $scan_outputs
set_output_delay {*}$scan_arrival -min 0    $scan_outputs

# Core and DFI crossings
# The FIFO pointers, rate handshake and reset handshakes cross through two-flop synchronizers, so their setup is bounded by one core period and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfi_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfi_clk]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks core_clk]

# APB crossings
# Register updates use a four-phase handshake on held data, so the data and request are bounded by the faster period of each pair and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $dfi_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks dfi_clk]
set_max_delay $dfi_period -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_clocks apb_clk]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {core_clk dfi_clk}]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks {core_clk dfi_clk}] -to [get_clocks apb_clk]

# Clock mux enables
# Each mux enable is synchronized on the falling edge of its own source, so the select and the other source's enable are bounded by one core period and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks [list core_clk $dfi_other]] -to [get_clocks $dfi_source]
set_max_delay 909 -ignore_clock_latency -from [get_clocks [list core_clk dfi_clk $dfi_source]] -to [get_clocks $dfi_other]
set_max_delay 909 -ignore_clock_latency -from [get_clocks {dfi_clk_fast dfi_clk_slow}] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks [list core_clk $dfi_other]] -to [get_clocks $dfi_source]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks [list core_clk dfi_clk $dfi_source]] -to [get_clocks $dfi_other]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks {dfi_clk_fast dfi_clk_slow}] -to [get_clocks core_clk]

# Scan port paths
# The tester holds scan_en and the chain ports still in these modes, so their paths into and out of the functional domains only keep the scan clock period as a bound. Hold stays checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk dfi_clk apb_clk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk dfi_clk apb_clk}] -to [get_clocks scan_clk]
