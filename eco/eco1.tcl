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

# Lock every start cell but the fillers, and keep their sizes
# Fillers may make room for new cells. A start cell is resized only where a line below lists it with its reason.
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
foreach inst $start_cells {
    $inst setDoNotTouch 1
}
puts "eco: [llength $start_cells] start cells locked, $fillers fillers free"

# Open the edit session before the first edit, so that routing follows only what changes
follow_edits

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

# Place each new cell at the middle of the placed cells it connects to
# Two passes reach the cells that connect only to other new cells.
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
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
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
set unplaced 0
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "eco: $unplaced new cells have no placed neighbour"
}

# Hang each new flop on the nearest leaf net of its group's clock, a few flops a net
dict for {pattern members} $group_members {
    set taken [dict create]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach net [dict get $group_clocks $pattern] {
            if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
        }
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $best
        dict incr taken [$best getName]
    }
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

# Place, route and time the edit
set result [follow_edits -detailed -route_args {-bottom_routing_layer M2 -top_routing_layer M7}]
puts "eco: after the edit $result"
layout_extract $platform/rcx_patterns.rules
report_scene_slack edit

# Repair setup and hold in every mode at both corners with release 1.1's margins
set setup_margin_ps 2
set hold_margin_ps 8
set cells [llength [$block getInsts]]
layout_repair_routed $platform/rcx_patterns.rules $setup_margin_ps $hold_margin_ps
puts "eco: [expr {[llength [$block getInsts]] - $cells}] cells added by repair"
layout_extract $platform/rcx_patterns.rules
report_scene_slack repaired

# Count the violations left on the wires
set violations [layout_check_route $::env(STAGE_DIR)/eco_drc.rpt]
puts "eco: $violations router violations"

# Return the start cells to their own placement status
foreach inst $start_cells {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
foreach inst $start_cells {
    $inst setDoNotTouch 0
}
write_db $::env(STAGE_DIR)/eco.odb
