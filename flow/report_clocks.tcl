# Clock tree figures of one stage

source flow/setup.tcl
set stage $::env(STAGE)
read_corner_views

# Read the stage's own database, or the one named in STAGE_DB
# The ECO has no tree of its own, so its tree figures are taken from release 1.1's clock tree stage.
set database $::env(STAGE_DIR)/$stage.odb
if {[info exists ::env(STAGE_DB)]} {
    set database $::env(STAGE_DB)
}
read_db $database
set ::clock_tree_built 1
set modes {fast slow}
read_modes $modes
source $platform/setRC.tcl

# Extract the routed wires, or estimate them from the placement
if {$stage in {route eco final}} {
    source $::env(LAYOUT_HOOKS)
    layout_extract $platform/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/${stage}_clocks.spef
    read_spef $::env(STAGE_DIR)/${stage}_clocks.spef
    report_parasitic_annotation
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# Sort the clock pins of each domain into registers and SRAMs
# The APB domain clocks no SRAM, so it is reported by its registers alone.
set domains {core core_clk {registers srams all} dfi dfi_clk {registers srams all} apb apb_clk {registers}}
set block [ord::get_db_block]
foreach {domain clock kinds} $domains {
    set registers($domain) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            lappend registers($domain) $pin
        }
    }
}
set srams [sram_clock_pins]

# Collect the early and late latency of each pin for both source edges of one clock
# A sink behind an inverter sees the other pin transition, so latencies are sorted by the source edge, and the falling edge is taken back by half a period.
proc edge_latencies {scene clock pins} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set found {rise {} fall {}}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
        foreach {- edge pin_rise pin_fall} [regexp -all -inline -line "^\\($clock (\[\\^v\])\\) r (\\S+) f (\\S+)" $text] {
            set times [expr {$pin_rise eq "---:---" ? $pin_fall : $pin_rise}]
            if {![regexp {^([-\d.]+):([-\d.]+)$} $times -> early late]} {
                continue
            }
            if {$edge eq "v"} {
                set early [expr {$early - $half}]
                set late  [expr {$late - $half}]
            }
            dict lappend found [expr {$edge eq "^" ? "rise" : "fall"}] [list $early $late]
        }
    }
    return $found
}

# Write the late spread of one group of sinks on each edge, and the early-to-late range beside it
# The spread compares every sink on its late arrival, so it holds no derate difference between sinks. The early-to-late range is the timer's view without CRPR and is written for reference.
proc report_spread {report scene derates domain kind found} {
    foreach edge {rise fall} {
        set times [dict get $found $edge]
        set label "skew $domain $kind $edge $scene derates $derates"
        if {![llength $times]} {
            puts $report "$label: no sinks"
            puts "clocks: $label: no sinks"
            continue
        }
        set early [lmap pair $times {lindex $pair 0}]
        set late  [lmap pair $times {lindex $pair 1}]
        set first [tcl::mathfunc::min {*}$late]
        set last  [tcl::mathfunc::max {*}$late]
        set total 0.0
        foreach time $late {
            set total [expr {$total + $time}]
        }
        set line [format "%s: %d sinks, late %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, early to late %.1f ps" \
            $label [llength $times] $first $last [expr {$total / [llength $times]}] [expr {$last - $first}] \
            [expr {$last - [tcl::mathfunc::min {*}$early]}]]
        puts $report $line
        puts "clocks: $line"
    }
}

# Give the early and late latency of a single pin
proc latency_range {found edge} {
    set times [dict get $found $edge]
    if {[llength $times] != 1} {
        return none
    }
    return [format %.1f:%.1f {*}[lindex $times 0]]
}

set report [open $::env(STAGE_DIR)/clocks.rpt w]
puts $report "stage $stage, parasitics $parasitics, modes $modes"
if {[info exists ::env(STAGE_DB)]} {
    puts $report "database $database"
}

# Report the enable flops of the DFI clock mux and the gating checks at both gates
# The enable flops switch on the falling edge of their own source, so their insertion delay is read on that edge; the gate's clock pin is read on the rising edge, which the setup check strobes.
foreach mode $modes {
    set_mode $mode
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        foreach {source gate enable} {dfi_clk_fast u_fast_gate enable_fast dfi_clk_slow u_slow_gate enable_slow} {
            set flop [get_full_name [get_cells u_clocks.u_dfi_mux.$enable*]]
            set flop_clock [edge_latencies $scene $source [get_pins $flop/CLK]]
            set gate_clock [edge_latencies $scene $source [get_pins u_clocks.u_dfi_mux.$gate/A]]
            set line [format "mux %s %s: enable flop %s fall %s ps, gate clock rise %s ps" $gate $scene $flop \
                [latency_range $flop_clock fall] [latency_range $gate_clock rise]]
            foreach {check delay} {setup max hold min} {
                with_output_to_variable path {report_checks -to [get_pins u_clocks.u_dfi_mux.$gate/B] -path_delay $delay -scenes $scene -digits 2}
                puts $report "Scene $scene, $gate $check\n$path"
                set slack none
                if {[regexp "clock gating $check time" $path]} {
                    regexp {([-\d.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack
                }
                append line ", gating $check slack $slack ps"
            }
            puts $report $line
            puts "clocks: $line"
        }
    }
}

# Report the spread of each domain's sinks, with the constraints' derates and without them
foreach derates {on off} {
    foreach mode $modes {
        set_mode $mode
        if {$derates eq "off"} {
            set_timing_derate -early 1.0
            set_timing_derate -late 1.0
        }
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            foreach {domain clock kinds} $domains {
                set found(registers) [edge_latencies $scene $clock $registers($domain)]
                set found(srams) [edge_latencies $scene $clock $srams]
                foreach edge {rise fall} {
                    dict set found(all) $edge [concat [dict get $found(registers) $edge] [dict get $found(srams) $edge]]
                }
                foreach kind $kinds {
                    report_spread $report $scene $derates $domain $kind $found($kind)
                }
            }
        }
    }
}
close $report
