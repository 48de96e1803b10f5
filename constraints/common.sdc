# Nakuru-HCS clocks and ports shared by every mode

source /opt/signoff/sdc.tcl

# Clock mux cells inside u_clocks
set dfi_mux_output  [get_pins u_clocks.u_dfi_mux.u_merge/Y]
set dfi_mux_gates   [get_cells {u_clocks.u_dfi_mux.u_fast_gate u_clocks.u_dfi_mux.u_slow_gate}]

# Source clocks
create_clock -name core_clk     -period 909   [get_ports core_clk]
create_clock -name dfi_clk_fast -period 1250  [get_ports dfi_clk_fast]
create_clock -name dfi_clk_slow -period 2500  [get_ports dfi_clk_slow]
create_clock -name apb_clk      -period 10000 [get_ports apb_clk]
create_clock -name scan_clk     -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27  [get_clocks core_clk]
set_clock_uncertainty -setup 38  [get_clocks dfi_clk_fast]
set_clock_uncertainty -setup 75  [get_clocks dfi_clk_slow]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -setup 27  [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks {core_clk dfi_clk_fast dfi_clk_slow apb_clk scan_clk}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
