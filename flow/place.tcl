# Nakuru-HCS placement

source flow/setup.tcl
read_views
read_db $::env(FLOORPLAN)
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Keep repair off flops without a scan twin and off the weakest cells
# The DC clock gates need 58 to 72 ps of enable setup at the slow corner, against 34 to 45 ps for ICGx1 to ICGx5
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7* ICG*DC_ASAP7*}

# Place globally before the chains exist, weighting the nets of late paths
# Without the weights the first placement missed the core clock by 127 ps on 370 endpoints.
global_placement -timing_driven -density 0.68 -pad_left 1 -pad_right 1
write_db $::env(STAGE_DIR)/global.odb

# Take the DFI output registers to their pins
source flow/port_registers.tcl

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Put a buffer between each switching port and its logic. buffer_ports
# leaves out inputs under case analysis, so scan_mode gets its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set scan_mode_term [$block findBTerm scan_mode]
set scan_mode_box  [lindex [[lindex [$scan_mode_term getBPins] 0] getBoxes] 0]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$scan_mode_term getNet] getName] \
    -buffer_name scan_mode_port_buffer \
    -location [list [expr {([$scan_mode_box xMin] + [$scan_mode_box xMax]) / 2.0 / $dbu}] \
                    [expr {([$scan_mode_box yMin] + [$scan_mode_box yMax]) / 2.0 / $dbu}]]

# Keep the buffer of every data port through the repairs
# Setup repair removed the buffers of axi_rvalid and two l2_req_wstrb bits, which then met logic directly.
# The supply nets stay free, since global_connect ties no cell to a net that is kept from changes.
set clock_ports {core_clk dfi_clk_fast dfi_clk_slow apb_clk scan_clk}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
}

# Repair drive and fanout, scan_en included, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Hold the DFI output registers beside their pins through the spreading
foreach inst $port_registers {
    $inst setPlacementStatus FIRM
}

# Let setup repair trade area for period
# At TQ_DEPTH 30 the repair stopped 38 ps short on the scheduler's pick into the command push, with
# 10,865 um2 of the core free, because by default a step that costs more area than it gains period ends it.
if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "place: no layout hooks given"
}
source $::env(LAYOUT_HOOKS)
layout_timing_first

# Repair setup in the main mode, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement

# Spread cells out of crowded places, judged by global routes
# The L2 and AXI4 data ports run east to west to their logic past the middle FIFO RAMs, where global routing overflowed after the first placement.
set_routing_margins
global_placement -incremental -routability_driven -routability_target_rc_metric 0.85 \
    -routability_inflation_ratio_coef 3 -routability_max_inflation_ratio 4 -density 0.68 -pad_left 1 -pad_right 1
detailed_placement

# Repair the setup that the spreading cost
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
foreach inst $port_registers {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db  $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
