# Nakuru-HCS floorplan

source flow/setup.tcl
read_views
read_verilog $::env(NETLIST)
link_design nakuru_hcs
read_sdc constraints/fast.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sum the synthesized cell and SRAM areas
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the core outline of release 1.0
# The outline is frozen with the pin order and the die-area goal, so a larger netlist raises the
# starting utilization instead of growing the die.
set site_width  0.054
set row_height  0.270
set core_width  [expr {5999 * $site_width}]
set core_height [expr {480 * $row_height}]
set margin      2.160
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$utilization * 100}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the SRAMs
source flow/macros.tcl

# Place the pins
source flow/pins.tcl

# Insert taps, keeping rows clear of the SRAM halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.54

# Build the power grid
source flow/pdn.tcl

# Swap flops to scan flops
source flow/scan_swap.tcl

write_db  $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
