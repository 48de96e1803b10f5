# Nakuru-HCS clock tree

source flow/setup.tcl
read_corner_views
read_db $::env(PLACED)
read_modes fast
source $platform/setRC.tcl

# Keep repair off flops without a scan twin and off the weakest cells
# The DC clock gates need 58 to 72 ps of enable setup at the slow corner, against 34 to 45 ps for ICGx1 to ICGx5
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7* ICG*DC_ASAP7*}

# Price clock wires on M5, where the tree is routed, instead of the platform's signal value
set_wire_rc -clock -layer M5

# Build the trees in the fast mode alone, so that dfi_clk has one master at the mux output
# The skew bound is given because the tree builder otherwise spends skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 60
set_propagated_clock [all_clocks]
write_db $::env(STAGE_DIR)/tree.odb

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc -mode fast constraints/fast.sdc
estimate_parasitics -placement

# Delay each tree's root up to its planned insertion delay
# The built trees are shorter than the insertion delays that the block's neighbours balance against, so buffers are chained after each scan mux until one more buffer would take the register mean past the target.
proc root_arrival {pin} {
    with_output_to_variable text {report_arrival -scene fast_slow -digits 3 $pin}
    if {![regexp {\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cts: no arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
set block [ord::get_db_block]
foreach {clock mux target} {core_clk u_clocks.u_core_scan_mux.u_mux 380 dfi_clk u_clocks.u_dfi_scan_mux.u_mux 450 apb_clk u_clocks.u_apb_scan_mux.u_mux 380} {
    set mean [mean_clock_arrival $clock fast_slow]
    set root_net [get_nets -of_objects [get_pins $mux/Y]]
    set root_loads [get_pins -of_objects $root_net -filter "direction == input"]
    set end_pin [lindex $root_loads 0]
    set start [root_arrival $end_pin]
    set location [[$block findInst $mux] getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]
    set added 0.0
    set count 0
    while {$count < 24} {
        set step [expr {$count ? $added / $count : 15.0}]
        if {$mean + $added + $step > $target} {
            break
        }
        incr count
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $root_net] -location [list $x $y] \
            -buffer_name root_delay_${clock}_$count -net_name root_delay_${clock}_$count
        estimate_parasitics -placement
        set added [expr {[root_arrival $end_pin] - $start}]
    }
    puts [format "cts: %s mean arrival %.1f ps, %d root buffers add %.1f ps for a target of %d ps" $clock $mean $count $added $target]
}

# Legalize the root buffers
detailed_placement
read_sdc -mode fast constraints/fast.sdc
estimate_parasitics -placement
report_clock_trees $::env(STAGE_DIR)/clock_tree.rpt {core_clk dfi_clk apb_clk}
report_scene_slack tree

# Add the other modes for repair
read_modes {slow shift}
estimate_parasitics -placement
report_scene_slack modes

# Repair setup, then hold at both corners, keeping 10 ps of hold for the routed wires.
# Setup repair may spend area: after the tree of e06887f it stopped 86 ps short,
# with a third of the core free, where a step gained less period than its area.
if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "cts: no layout hooks given"
}
source $::env(LAYOUT_HOOKS)
layout_timing_first
repair_timing -setup -setup_margin 0
report_scene_slack setup
# Give the scan bypass of the core and APB reset synchronizers a net of its own
# In shift a reset pin reaches the flops through the bypass input (B1) of its synchronizer's mux and needs hold
# delay, while in the functional modes the same pin must reach the gated valid and ready ports through the
# synchronizer within one period. Left alone, hold repair put four buffers (about 120 ps) on core_rst_n ahead of
# the synchronizer, and l2_rsp_valid then missed its bound by 33 ps on the final database. The hold buffers go
# on the new net, and the pin's nets up to it are kept from repair.
proc reset_trunk_nets {pin} {
    set nets {}
    set net [get_nets -of_objects $pin]
    while {1} {
        lappend nets $net
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            break
        }
        set driver [get_cells -of_objects $drivers]
        if {![regexp {^(BUF|INV)} [get_property [get_lib_cells -of_objects $driver] name]]} {
            error "cts: [get_full_name $pin] is driven by [get_full_name $driver], not by a buffer chain from its port"
        }
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    return $nets
}
foreach sync {u_core_reset_sync u_apb_reset_sync} {
    set bypass [get_pins u_clocks.$sync.u_mux/B1]
    set trunk [reset_trunk_nets $bypass]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $bypass -buffer_name ${sync}_bypass_buffer -net_name ${sync}_bypass
    foreach net $trunk {
        set_dont_touch $net
    }
    puts "cts: $sync bypass on a net of its own, [llength $trunk] trunk nets kept from repair"
}
repair_timing -hold -hold_margin 10
report_scene_slack hold
detailed_placement
check_placement -verbose
write_db  $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

estimate_parasitics -placement
report_scene_slack placed
report_clock_trees $::env(STAGE_DIR)/clock_tree_final.rpt {core_clk dfi_clk apb_clk scan_clk}
