# Scan chain stitching by location

set chain_count 32
set domains {core_clk core dfi_clk dfi apb_clk apb}

# Group the scan flops by the clock at their clock pin
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || ![dict exists $domains [lindex $clocks 0]]} {
        error "scan_stitch: $name is clocked by {$clocks}, not by one domain clock"
    }
    set box [$inst getBBox]
    dict lappend flops [dict get $domains [lindex $clocks 0]] [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
set total 0
dict for {domain members} $flops {
    incr total [llength $members]
}

# Share the chains out in proportion to each domain's flops
set shares [dict create]
dict for {domain members} $flops {
    dict set shares $domain [expr {max(1, round($chain_count * [llength $members] / double($total)))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
    set more [expr {[tcl::mathop::+ {*}[dict values $shares]] < $chain_count}]
    set pick ""
    set best 0
    dict for {domain members} $flops {
        set share [dict get $shares $domain]
        set length [expr {$more ? [llength $members] / double($share) : [llength $members] / double($share - 1)}]
        if {(!$more && $share == 1)} continue
        if {$pick eq "" || ($more && $length > $best) || (!$more && $length < $best)} {
            set pick $domain
            set best $length
        }
    }
    dict incr shares $pick [expr {$more ? 1 : -1}]
}

# A flop whose data comes from a register of another clock is a synchronizer's first stage
proc first_stage {inst} {
    set name [$inst getName]
    set own [get_property [get_pins $name/CLK] clocks]
    foreach cell [get_fanin -to [get_pins $name/D] -only_cells -startpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} continue
        foreach clock [get_property $clock_pin clocks] {
            if {[lsearch -exact $own $clock] < 0} {
                return 1
            }
        }
    }
    return 0
}

# Cut each domain into stripes by x, and snake through each stripe by rows of 5.4 um
set chains {}
dict for {domain members} $flops {
    set members [lsort -real -index 1 $members]
    set share [dict get $shares $domain]
    set count [llength $members]
    set start 0
    for {set part 0} {$part < $share} {incr part} {
        set end [expr {($part + 1) * $count / $share}]
        set stripe {}
        foreach member [lrange $members $start [expr {$end - 1}]] {
            lassign $member inst x y
            set row [expr {int($y / 5.4)}]
            lappend stripe [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        set stripe [lsort -integer -index 2 [lsort -real -index 1 $stripe]]
        set order [lmap member $stripe {lindex $member 0}]

        # End the chain on the last flop that is not a synchronizer's first stage
        set last [expr {[llength $order] - 1}]
        set end_index $last
        while {$end_index >= 0 && [first_stage [lindex $order $end_index]]} {
            incr end_index -1
        }
        if {$end_index < 0} {
            error "scan_stitch: every flop of the $domain stripe $part is a synchronizer's first stage"
        }
        if {$end_index != $last} {
            set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]
        }
        lappend chains [list $domain $order]
        set start $end
    }
}

# Find or make the net on a top port
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Take the tie cell off a scan output, so that the chain can drive it
proc free_scan_output {name} {
    global block
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match "TIE*" [[$inst getMaster] getName]] || ![$iterm isOutputSignal]} {
            error "scan_stitch: $name is driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    set bterm [$block findBTerm $name]
    $bterm disconnect
    odb::dbNet_destroy $net
    return $bterm
}

# Stitch scan_in[i] to the chain to scan_out[i], with scan_en on every SE
set enable [port_net scan_en]
set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of nakuru_hcs, written by flow/scan_stitch.tcl"
puts $chain_file "# chain domain length, then the flops from scan_in to scan_out; every SDFH stage inverts"
set index 0
foreach chain $chains {
    lassign $chain domain order
    set previous [port_net "scan_in\[$index\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $output connect $previous
        }
        incr position
    }
    set bterm [free_scan_output "scan_out\[$index\]"]
    $bterm connect $previous
    puts $chain_file "chain $index $domain [llength $order]"
    foreach inst $order {
        puts $chain_file "  [$inst getName]"
    }
    puts [format "scan_stitch: chain %2d %-4s %5d flops" $index $domain [llength $order]]
    incr index
}
close $chain_file
