# Libraries and design read by every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}

# Read the technology, cells and SRAM views
proc read_views {} {
    global platform sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach vt {RVT LVT SLVT} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
            read_liberty $lib
        }
    }
    foreach master $sram_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

# Read the slow and fast cell views; the SRAM views are typical only and serve both corners
proc read_corner_views {} {
    global platform sram_masters corner_libraries
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    set corner_libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
            dict lappend corner_libraries slow $lib
            dict lappend corner_libraries fast [string map {_SS_ _FF_} $lib]
        }
    }
    foreach lib [concat [dict get $corner_libraries slow] [dict get $corner_libraries fast]] {
        read_liberty $lib
    }
    foreach master $sram_masters {
        set lib $platform/lib/NLDM/$master.lib
        read_liberty $lib
        dict lappend corner_libraries slow $lib
        dict lappend corner_libraries fast $lib
    }
}

# Read the constraints of each mode, timed at both corners
# The scenes come first, because the port budgets measure the clock arrival in them.
proc read_modes {modes} {
    global corner_libraries
    foreach mode $modes {
        set_mode $mode
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
        }
        read_sdc -mode $mode constraints/$mode.sdc
    }
}

# Set the routing layers and the global routing margins, which the placer reads too
proc set_routing_margins {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.25
    set_global_routing_layer_adjustment M3 0.15
    set_global_routing_layer_adjustment M4-M7 0.05
}

# Print the worst setup and hold slack and the setup TNS of every scene
proc report_scene_slack {label} {
    foreach scene [sta::scenes] {
        puts [format "%s: %-11s setup %8.1f ps  hold %7.1f ps  TNS %10.1f ps" $label [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    }
}

# Find the clock pins of the SRAMs
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk $name]} {
                lappend pins [get_pins [$inst getName]/$name]
            }
        }
    }
    return $pins
}

# Write latency and skew of each tree in every scene, and print a line for each
proc report_clock_trees {file_name clocks} {
    set report [open $file_name w]
    foreach scene [sta::scenes] {
        foreach clock $clocks {
            if {[catch {sta::set_cmd_scene $scene; get_clocks $clock} found] || $found eq ""} {
                continue
            }
            with_output_to_variable latency {report_clock_latency -clocks $clock -scenes [$scene name] -digits 1}
            with_output_to_variable skew {report_clock_skew -clocks $clock -scenes [$scene name] -digits 1}
            puts $report "Scene [$scene name], clock $clock\n$latency\n$skew"
            if {![regexp {rise -> rise.*?-+\n\s*([-\d.]+)\s+([-\d.]+) latency} $latency -> early late]} {
                continue
            }
            set worst "n/a"
            if {[regexp {([-\d.]+) source latency.*?\n\s*([-\d.]+) target latency.*?\n\s*([-\d.]+) CRPR} $skew -> source target crpr]} {
                set worst [format %.1f [expr {$source + $target + $crpr}]]
            }
            set spread [format %.1f [expr {$late - $early}]]
            if {[catch {mean_clock_arrival $clock [$scene name]} mean]} {
                continue
            }
            puts [format "clock: %-11s %-9s mean arrival %6.1f ps  registers %s to %s ps (spread %s)  worst pair skew %s ps" \
                [$scene name] $clock $mean $early $late $spread $worst]
            puts $report [format "mean arrival %.1f ps\n" $mean]

            # Compare the SRAM clock pins with the registers of the same clock
            set furthest 0.0
            set count 0
            foreach pin [sram_clock_pins] {
                with_output_to_variable arrival {report_arrival -scene [$scene name] -digits 1 $pin}
                if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $arrival -> early_pin late_pin]} {
                    set offset [expr {($early_pin + $late_pin) / 2 - $mean}]
                    puts $report [format "SRAM %s %.1f ps from the mean" [get_full_name $pin] $offset]
                    set furthest [expr {max($furthest, abs($offset))}]
                    incr count
                }
            }
            if {$count > 0} {
                puts [format "clock: %-11s %-9s %d SRAM clock pins, furthest %.1f ps from the register mean" [$scene name] $clock $count $furthest]
            }
        }
    }
    close $report
}

set_thread_count $::env(THREADS)
