# Nakuru-HCS timing ECO on the routed database

source flow/setup.tcl
read_corner_views
read_db $::env(ROUTED)

# Take the first three levels of the core clock tree to their SLVT twins
# The routed tree's mean core register arrival was 381.0 ps at the slow corner with derates at TQ_DEPTH 28
# (final clock tree report of 33fa837), over the planned 380 ps, and the tree builder's deeper tree of RVT cells
# cannot be shortened there without a new route. Two levels took it to 365.5 ps at TQ_DEPTH 28 but only to
# 380.7 ps at TQ_DEPTH 30, so the single cell of the third level is swapped as well. The twins have the same
# footprint and pins, so every wire stays, and the three cells feed every core clock pin alike. The swap is made
# before the constraints are read, because the port budgets follow the mean arrival, and before the hold repair,
# because the earlier clock cut the fast-corner hold in shift from 2.6 to 0.3 ps when it came after it.
set block [ord::get_db_block]
set nets [list [[[$block findInst u_clocks.u_core_scan_mux.u_mux] findITerm Y] getNet]]
set swapped 0
for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)\S+_R$} $master]} {
                continue
            }
            set twin [regsub {_R$} $master _SL]
            $inst swapMaster [[ord::get_db] findMaster $twin]
            incr swapped
            puts "eco: core clock tree level $level, [$inst getName]: $master to $twin"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
# The count follows the tree that the builder made (three cells on the database of 62a8a5d); none would leave the
# insertion delay as routed.
if {$swapped == 0} {
    error "eco: no core clock tree cell swapped at the first three levels"
}
puts "eco: $swapped core clock tree cells swapped at the first three levels"

set ::clock_tree_built 1
read_modes {fast slow shift}
source $platform/setRC.tcl
# The DC clock gates need 58 to 72 ps of enable setup at the slow corner, against 34 to 45 ps for ICGx1 to ICGx5
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7* ICG*DC_ASAP7*}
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

# Repair what the routed wires miss, with margins for the fill cells to come and for sign-off's own extraction
# A scene within a margin is repaired too, so that the final timing keeps the margin that the repair aims at.
# Sign-off's timing of the release 1.1 database read shift-mode hold 4.2 ps below the flow's (-1.4 against
# +2.8 ps at the fast corner, on the core to DFI synchronizer paths, which share scan_clk in shift), so hold
# is repaired to 8 ps.
# Sign-off's timing of the clean checkout of eb63551 read -6.2 ps on an ingress clock-gate enable that the flow's
# extraction gave +2.5 ps, so setup is repaired to 12 ps.
set setup_margin_ps 12
set hold_margin_ps 8
set misses 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] * 1e12 < $setup_margin_ps || [sta::worst_slack_scene $scene min] * 1e12 < $hold_margin_ps} {
        incr misses
    }
}
puts "eco: $misses scenes within $setup_margin_ps ps of missing setup or $hold_margin_ps ps of missing hold"
if {$misses > 0} {
    set cells [llength [[ord::get_db_block] getInsts]]
    layout_repair_routed $platform/rcx_patterns.rules $setup_margin_ps $hold_margin_ps
    puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added by repair"
    layout_extract $platform/rcx_patterns.rules
    report_scene_slack eco
}

# Count the violations left on the final wires
set violations [layout_check_route $::env(STAGE_DIR)/eco_drc.rpt]
puts "eco: $violations router violations"
write_db  $::env(STAGE_DIR)/eco.odb
