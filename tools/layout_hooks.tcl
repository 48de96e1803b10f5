# Layout tool's own steps for the flow's scripts

# Mend the markers that detailed routing left; returns the count still there
proc layout_mend_route {} {
    return [finish_route]
}

# Count the router's markers on a routed design and write them to a report
proc layout_check_route {report} {
    file delete -force $report
    detailed_route -check_only -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7
    set count 0
    if {[file exists $report]} {
        set drc [open $report]
        set count [regexp -all -line {^violation type} [read $drc]]
        close $drc
    }
    return $count
}

# Repair setup and hold on extracted parasitics, routing and extracting again after each round;
# more rounds, and any gain routed, for a narrow miss
proc layout_repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds -all_gains \
        -extract_args [list -ext_model_file $rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 900}
}

# Extract the routed wires, keeping the result where the router left shorts or opens, which the violation count reports
proc layout_extract {rules} {
    extract_parasitics -allow_connection_faults -ext_model_file $rules
}

# Let setup repair trade area for period: the core has room, and by default
# the repair stops where a step gains less period than it costs in area.
# Stored in the design, so later stages keep it.
proc layout_timing_first {} {
    set_opt_config -area_per_period 20 -close_reachable 1
}

# Place and globally route what an edit changed on a routed design; the first call opens the edit session
proc layout_follow_edits {} {
    return [follow_edits]
}

# Route globally, keeping the router's own summary; returns the count of gcell edges short of tracks.
# Edges over their margin alone still have tracks; the summary is the only place that tells the two apart.
proc layout_route_global {congestion_report} {
    tee -variable summary [list global_route -allow_congestion -congestion_report_file $congestion_report -verbose]
    set last ""
    set total ""
    foreach line [split $summary "\n"] {
        if {[regexp {GRT-9010|GRT-9038} $line]} {
            set last $line
        }
        regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / \d+ / (\d+)} $line - total
    }
    if {[regexp {GRT-9010} $last]} {
        if {[regexp {all have free tracks} $last]} {
            return 0
        }
        if {[regexp {(\d+)[^;]*short of tracks} [lindex [split $last ";"] end] - short]} {
            return $short
        }
    } elseif {[regexp {GRT-9038.* (\d+) edges short of tracks} $last - short]} {
        return $short
    } elseif {$last eq "" && $total eq "0"} {
        return 0
    }
    error "layout_route_global: cannot read the edges short of tracks from the router's summary (last line: '$last', total overflow '$total')"
}
