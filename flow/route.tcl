# Nakuru-HCS routing

source flow/setup.tcl
read_corner_views
read_db $::env(CLOCKED)
set ::clock_tree_built 1
read_modes {fast slow shift}
source $platform/setRC.tcl
# The DC clock gates need 58 to 72 ps of enable setup at the slow corner, against 34 to 45 ps for ICGx1 to ICGx5
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7* ICG*DC_ASAP7*}

if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "route: no layout hooks given; global routing reports its edges short of tracks through them"
}
source $::env(LAYOUT_HOOKS)

# Route signals on M2 to M7 and clocks on M4 to M7, with a wider margin on the low layers
set_routing_margins

# Route globally and stop on any gcell edge short of tracks
set start [clock seconds]
set congestion_file $::env(STAGE_DIR)/congestion.rpt
file delete -force $congestion_file
set short_edges [layout_route_global $congestion_file]
puts "route: global routing took [expr {[clock seconds] - $start}] s"
set overflow_edges 0
set worst_overflow 0
if {[file exists $congestion_file]} {
    set congestion [open $congestion_file]
    set text [read $congestion]
    close $congestion
    set overflow_edges [regexp -all -line {^violation type: .*congestion} $text]
    foreach {- tracks} [regexp -all -inline {congestion:(\d+)} $text] {
        set worst_overflow [expr {max($worst_overflow, $tracks)}]
    }
}

# Let edges over their margin go on to detailed routing while they still have tracks
# The margins keep tracks in reserve for detailed routing, whose violations the ECO's mending and routed repair
# must clear. On this design's placement, 77 edges over their margin by up to 3 tracks, none short, left 20 router
# violations at the first data RAM's pin edge, and the ECO cleared them.
if {$short_edges > 0} {
    write_guides $::env(STAGE_DIR)/route.guide
    puts "route: global routing left $short_edges gcell edges short of tracks, listed in $congestion_file; stopping before detailed routing"
    exit 1
}
puts "route: global routing leaves $overflow_edges gcell edges over their margin by at most $worst_overflow tracks, none short of tracks"
write_guides $::env(STAGE_DIR)/route.guide
estimate_parasitics -global_routing
report_scene_slack global

# Repair antennas on the global routes with metal bridges
# The kit's LEF has no antenna rules and no diode cell, so the check is expected to find nothing.
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break antenna rules on the global routes"
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
}

# Route in detail
set start [clock seconds]
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "route: detailed routing took [expr {[clock seconds] - $start}] s"

# Count the violations left by the router
set violations 0
if {[file exists $::env(STAGE_DIR)/route_drc.rpt]} {
    set drc [open $::env(STAGE_DIR)/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
puts "route: $violations router violations"

write_db  $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def
write_verilog $::env(STAGE_DIR)/route.v
