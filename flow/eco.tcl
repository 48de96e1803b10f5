# Nakuru-HCS timing ECO on the routed database

source flow/setup.tcl
read_corner_views
read_db $::env(ROUTED)
set ::clock_tree_built 1
read_modes {fast slow shift}
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7*}
set_routing_margins
if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "eco: no layout hooks given; the ECO needs the layout tool's mending and routed repair steps"
}
source $::env(LAYOUT_HOOKS)
layout_timing_first

# Mend the router's last violations
# Unrouting the nets of a violation and routing them again left them open at the data RAM pins.
set violations [layout_mend_route]
puts "eco: $violations router violations after mending"

# Time the routed wires
layout_extract $platform/rcx_patterns.rules
report_scene_slack routed

# Repair what the routed wires miss, with a small margin for the fill cells to come
set misses 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        incr misses
    }
}
puts "eco: $misses scenes miss setup or hold"
if {$misses > 0} {
    set cells [llength [[ord::get_db_block] getInsts]]
    layout_repair_routed $platform/rcx_patterns.rules 2 2
    puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added by repair"
    layout_extract $platform/rcx_patterns.rules
    report_scene_slack eco
}

# Count the violations left on the final wires
set violations [layout_check_route $::env(STAGE_DIR)/eco_drc.rpt]
puts "eco: $violations router violations"
write_db  $::env(STAGE_DIR)/eco.odb
