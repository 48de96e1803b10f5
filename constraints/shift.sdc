# Nakuru-HCS scan shift

source [file join [file dirname [info script]] common.sdc]

# Scan clock on every domain
set_case_analysis 1 [get_ports scan_mode]
set_clock_gating_check -setup 0 -hold 0 $dfi_mux_gates

# Every port against the tester
set scan_arrival [at_mean_arrival scan_clk]
set clock_ports  [get_ports {core_clk dfi_clk_fast dfi_clk_slow apb_clk scan_clk}]
set data_inputs  [get_ports * -filter "direction == input"]
set data_inputs  [lsearch -all -inline -not -regexp [lmap port $data_inputs {get_full_name $port}] {^(core_clk|dfi_clk_fast|dfi_clk_slow|apb_clk|scan_clk)$}]
set_input_delay  {*}$scan_arrival -max 5500 [get_ports $data_inputs]
set_input_delay  {*}$scan_arrival -min 0    [get_ports $data_inputs]
set_output_delay {*}$scan_arrival -max 5500 [all_outputs]
set_output_delay {*}$scan_arrival -min 0    [all_outputs]

# Clock mux enables
# The mux enable synchronizers keep their own clocks in shift. Their inputs from the scanned domains and from each other are synchronized on the falling edge, so setup is bounded by the faster source period and hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {scan_clk dfi_clk_slow}] -to [get_clocks dfi_clk_fast]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {scan_clk dfi_clk_fast}] -to [get_clocks dfi_clk_slow]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {dfi_clk_fast dfi_clk_slow}] -to [get_clocks scan_clk]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks {scan_clk dfi_clk_slow}] -to [get_clocks dfi_clk_fast]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks {scan_clk dfi_clk_fast}] -to [get_clocks dfi_clk_slow]
# Synchronized crossings have no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks {dfi_clk_fast dfi_clk_slow}] -to [get_clocks scan_clk]

# DFI reset of the mux enables
# dfi_rst_n clears the mux enable synchronizers, which keep their source clocks in shift; the reset is asserted asynchronously and held for many cycles, so it keeps the scan clock period as a bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports dfi_rst_n] -to [get_clocks {dfi_clk_fast dfi_clk_slow}]
# Asynchronous assertion has no hold relation to the source clocks.
set_false_path -hold -from [get_ports dfi_rst_n] -to [get_clocks {dfi_clk_fast dfi_clk_slow}]

# Resets into the gated valid and ready ports
# In shift the reset synchronizers pass the reset pins, which assert asynchronously and gate the valid and ready outputs, so a path from a reset pin to such a port keeps the scan clock period as a bound and no hold check.
# The timer adds both port budgets (5.5 ns each) to such a path, so the bound is one scan period on top of them.
set_max_delay 21000 -ignore_clock_latency -from [get_ports {core_rst_n dfi_rst_n apb_rst_n}] -to [all_outputs]
# Asynchronous assertion has no hold relation to the scan clock.
set_false_path -hold -from [get_ports {core_rst_n dfi_rst_n apb_rst_n}] -to [all_outputs]

# Reset synchronizers
# Case analysis on scan_mode selects each reset pin at its synchronizer's mux, so the synchronizer flops drive nothing in shift and their removal against scan_clk is not checked. Hold buffers for that check would sit on the pin ahead of the synchronizer, in the functional path to the gated valid and ready ports.
set_false_path -hold -from [get_ports {core_rst_n dfi_rst_n apb_rst_n}] -to [get_pins {u_clocks.u_*reset_sync.stage*/RESETN}]
