# Nakuru-HCS final database

source flow/setup.tcl
read_views
read_db $::env(ECO)

# Take the first two levels of the core clock tree to their SLVT twins
# The routed tree's mean core register arrival was 381.0 ps at the slow corner with derates, 1.0 ps over the
# planned 380 ps (final clock tree report of 33fa837), and the tree builder's deeper tree of RVT cells cannot be
# shortened there without a new route. The twins have the same footprint and pins, so every wire stays. The two
# cells feed every core clock pin alike: the mean became 365.5 ps and setup stayed, but the fast-corner hold in
# shift fell from 2.6 to 0.3 ps in the flow's report, and sign-off's timing gave 5.9 ps there.
set block [ord::get_db_block]
set nets [list [[[$block findInst u_clocks.u_core_scan_mux.u_mux] findITerm Y] getNet]]
set swapped 0
for {set level 0} {$level < 2} {incr level} {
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
            puts "final: core clock tree level $level, [$inst getName]: $master to $twin"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
if {$swapped != 2} {
    error "final: $swapped core clock tree cells swapped at the first two levels, not 2"
}

# Fill every row after routing, with each threshold's fill beside cells of that threshold
# Fill cells carry only the supply rails, so the routed wires stay clean.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(STAGE_DIR)/final.v
