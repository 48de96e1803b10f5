# Release 1.2 ECO: four-activate window

source flow/setup.tcl
read_corner_views
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_modes {fast slow shift}
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7*}
set_routing_margins
source $::env(LAYOUT_HOOKS)
layout_timing_first

# Find a start cell or net by its netlist name
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Lock every start cell but the fillers
# Fillers may make room for new cells.
set start_cells {}
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
        continue
    }
    lappend start_cells $inst
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "eco: [llength $start_cells] start cells locked, $fillers fillers free"

# Note the start nets
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Open the edit session before the first edit, so that routing follows only what changes
layout_follow_edits

# Apply the edit list: new nets, copied and patch cells, new flops, and the patched nets' loads
set edits [open $::env(EDITS)]
set new_cells {}
set new_flops {}
set moved 0
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst - flop {
            set name [lindex $fields 1]
            if {[lindex $fields 0] eq "flop"} {
                set name [string map {[ \\[ ] \\]} $name]
            }
            set inst [odb::dbInst_create $block [$db findMaster [lindex $fields 2]] $name]
            lappend new_cells $inst
            if {[lindex $fields 0] eq "flop"} {
                lappend new_flops $inst
            }
        }
        connect {
            set inst [find_inst [lindex $fields 1]]
            [$inst findITerm [lindex $fields 2]] connect [find_net [lindex $fields 3]]
        }
        move {
            set from [find_net [lindex $fields 1]]
            set to [find_net [lindex $fields 2]]
            foreach iterm [$from getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $to
                    incr moved
                }
            }
        }
        default {
            error "eco: cannot read edit line: $line"
        }
    }
}
close $edits
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops, $moved loads moved to patch gates"

# Clock and scan-enable each new flop like the flops of its own group
set groups {
    {u_apb.tfaw*          u_apb.slow_timing*                  apb 0}
    {u_apb.dfi_held_tfaw* u_apb.dfi_held*                     apb 0}
    {u_apb.dfi_tfaw*      u_apb.dfi_config*                   dfi 29}
    {u_dfi0.*faw_*        u_dfi0.u_sequencer.u_timing.*_wait* dfi 30}
    {u_dfi1.*faw_*        u_dfi1.u_sequencer.u_timing.*_wait* dfi 31}
}
foreach group $groups {
    lassign $group pattern siblings domain chain
    set clock_nets {}
    set enable ""
    foreach inst $start_cells {
        if {[string match $siblings [string map {\\ {}} [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
            set clock [[$inst findITerm CLK] getNet]
            if {[lsearch -exact $clock_nets $clock] < 0} {
                lappend clock_nets $clock
            }
            set enable [[$inst findITerm SE] getNet]
        }
    }
    if {$clock_nets eq {} || $enable eq ""} {
        error "eco: no flops match $siblings"
    }
    set members {}
    foreach inst $new_flops {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend members $inst
        }
    }
    dict set group_members $pattern $members
    dict set group_clocks $pattern $clock_nets
    foreach inst $members {
        [$inst findITerm CLK] connect [lindex $clock_nets 0]
        [$inst findITerm SE] connect $enable
    }
    puts "eco: $pattern, [llength $members] flops on the $domain clock, [llength $clock_nets] leaf nets beside them"
}

# Find the middle of the placed cells that a new cell connects to, clock and wide nets aside
proc middle {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {$xs eq {}} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Place first the new gates that connect to start cells
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0} {
        set point [middle $inst]
        if {$point ne {}} {
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
        }
    }
}

# Hang each new flop on the leaf net of its group whose sinks lie nearest its logic, four flops a net at most,
# and place it among those sinks
# A flop far from its leaf lengthens the leaf's wire, which delays every sink on it and costs the hold margin
# of their paths.
dict for {pattern members} $group_members {
    set leaves {}
    foreach net [dict get $group_clocks $pattern] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set taken [dict create]
    foreach inst $members {
        set point [middle $inst]
        if {$point eq {}} {
            set point [lrange [lindex $leaves 0] 1 2]
        }
        lassign $point x y
        set best {}
        set best_distance -1
        foreach leaf $leaves {
            lassign $leaf net lx ly
            if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} {
                continue
            }
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        lassign $best net lx ly
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
        dict incr taken [$net getName]
        $inst setLocation [expr {int($lx)}] [expr {int($ly)}]
        $inst setPlacementStatus PLACED
    }
}

# Place each new gate at the middle of the placed cells it connects to
# Three passes reach the gates that connect only to other new gates.
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            continue
        }
        set point [middle $inst]
        if {$point ne {}} {
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0 && [set point [middle $inst]] ne {}} {
        $inst setLocation {*}$point
    }
}
set unplaced 0
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "eco: $unplaced new cells have no placed neighbour"
}

# Stitch each group's flops, nearest first, ahead of the first flop of a chain of its own clock domain
set chain_file [open $::env(CHAINS)]
set chains [dict create]
set current ""
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number domain length]} {
        set current $number
        dict set chains $number domain $domain
        dict set chains $number flops {}
    } elseif {$current ne "" && [string trim $line] ne ""} {
        dict with chains $current {lappend flops [string trim $line]}
    }
}
close $chain_file
foreach group $groups {
    lassign $group pattern siblings domain chain
    if {[dict get $chains $chain domain] ne $domain} {
        error "eco: chain $chain is not a $domain chain"
    }
    set first [find_inst [string map {\\ {}} [lindex [dict get $chains $chain flops] 0]]]
    set order {}
    set left [dict get $group_members $pattern]
    lassign [$first getLocation] x y
    while {$left ne {}} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [[lindex $left $index] getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set left [lreplace $left $best $best]
        lassign [$inst getLocation] x y
    }
    set order [lreverse $order]
    set input [[$first findITerm SI] getNet]
    [$first findITerm SI] disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $input
        set input [[$inst findITerm QN] getNet]
    }
    [$first findITerm SI] connect $input
    dict with chains $chain {set flops [concat [lmap inst $order {$inst getName}] $flops]}
    puts "eco: $pattern stitched ahead of [$first getName] in chain $chain"
}
set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of the release 1.2 ECO database, written by eco/eco1.tcl"
puts $chain_file "# chain domain length, then the flops from scan_in to scan_out; every SDFH stage inverts"
dict for {number chain} $chains {
    puts $chain_file "chain $number [dict get $chain domain] [llength [dict get $chain flops]]"
    foreach flop [dict get $chain flops] {
        puts $chain_file "  $flop"
    }
}
close $chain_file

# Check that every input of a new cell is connected
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

# Keep the start cells' sizes through the repair; edits that rewire them are made
foreach inst $start_cells {
    $inst setDoNotTouch 1
}

# Hold the wires of every start net that no new cell connects to
# The router otherwise took up and left open some 140 port nets that the edit never reached, and rerouted
# neighbours moved the hold slack of untouched paths by several picoseconds.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set held 0
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "eco: [dict size $touched] nets touched by the edit, $held start nets held"

# Time the routed database from a written parasitics file
# Timing straight after an extraction in this session read up to 160 ps of hold that the same wires, written and
# read back, do not show (release 1.1's final database: shift hold -155.1 ps against +23.2 ps), and repair on
# those figures added some 2,400 buffers to paths that the ECO does not touch.
proc time_routed {label} {
    global platform
    layout_extract $platform/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/eco.spef
    read_spef $::env(STAGE_DIR)/eco.spef
    report_scene_slack $label
}

# Count the signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] >= 2} {
            incr count
            if {$count <= 10} {
                puts "eco: unrouted net [$net getName]"
            }
        }
    }
    return $count
}

# Place and globally route what changed, then route it in detail with the port nets held as special nets
# Detailed routing after the edit otherwise took up the wires between some 170 ports and their buffers and left
# them open, although no edit reached them.
proc route_edit {} {
    set block [ord::get_db_block]
    set result [layout_follow_edits]
    set special {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            $net setSpecial
            lappend special $net
        }
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
    foreach net $special {
        $net clearSpecial
    }
    return $result
}

# Place, route and time the edit
set result [route_edit]
puts "eco: after the edit $result"
time_routed edit

# Repair setup and hold in every mode at both corners with release 1.1's margins, then place and route the repair
# Start cells keep their sizes and start nets their buffers, so the repair sizes new cells and buffers new nets.
# Release 1.1 was repaired to the hold margin itself, so thousands of its endpoints lie within a picosecond of it.
# The new sinks on the clock leaves and the port budgets, which follow the mean clock arrival, move those by a
# fraction of a picosecond, and a repair that may touch start nets pads each of them (2,458 hold buffers in a trial).
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set setup_margin_ps 2
set hold_margin_ps 8
# Let the repair reach a start net where the edit took an end of it below the hold margin
# New sinks on a clock leaf delay its other sinks by a fraction of a picosecond.
proc release_hold_ends {margin} {
    set released 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [$path pin]]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            puts "eco: [$net getName] released for the hold repair of [[$iterm getInst] getName]"
            incr released
        }
    }
    return $released
}

for {set round 1} {$round <= 2} {incr round} {
    set cells [llength [$block getInsts]]
    if {$round > 1} {
        release_hold_ends $hold_margin_ps
    }
    layout_follow_edits
    repair_design
    repair_timing -setup -setup_margin $setup_margin_ps
    repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
    set result [route_edit]
    puts "eco: repair round $round, [expr {[llength [$block getInsts]] - $cells}] cells added, $result"
    time_routed repaired$round
    set misses 0
    foreach scene [sta::scenes] {
        if {[sta::worst_slack_scene $scene max] * 1e12 < $setup_margin_ps - 0.05 || [sta::worst_slack_scene $scene min] * 1e12 < $hold_margin_ps - 0.05} {
            incr misses
        }
    }
    if {$misses == 0} {
        break
    }
}

# Mend the router's markers and count what is left
set violations [layout_mend_route]
puts "eco: $violations router violations after mending"
set violations [layout_check_route $::env(STAGE_DIR)/eco_drc.rpt]
puts "eco: $violations router violations"
puts "eco: [unrouted_nets] unrouted nets"
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 0
    }
}
time_routed final

# Write the worst ends of every scene
set report [open $::env(STAGE_DIR)/eco_timing.rpt w]
foreach scene [sta::scenes] {
    with_output_to_variable setup_ends {report_checks -path_delay max -scenes [$scene name] -group_path_count 10 -format end -digits 1}
    with_output_to_variable hold_ends {report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -format end -digits 1}
    puts $report "Scene [$scene name]\n$setup_ends\n$hold_ends"
}
close $report

# Return the start cells to their own placement status
foreach inst $start_cells {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
foreach inst $start_cells {
    $inst setDoNotTouch 0
}
write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
