# Timing of one stage in one mode at the slow and fast corners

source flow/setup.tcl
set mode  $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_corner_views
read_db $::env(STAGE_DIR)/$stage.odb
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_modes $mode
source $platform/setRC.tcl

# Extract the routed wires, or estimate them from the placement
if {$stage in {route eco final}} {
    source $::env(LAYOUT_HOOKS)
    layout_extract $platform/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/${stage}_$mode.spef
    read_spef $::env(STAGE_DIR)/${stage}_$mode.spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# Write the worst endpoints of each group, the worst paths and the totals of each corner
set report [open $::env(STAGE_DIR)/timing_$mode.rpt w]
foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable ends {report_checks -path_delay max -scenes $name -group_path_count 3 -format end}
    with_output_to_variable setup_path {report_checks -path_delay max -scenes $name}
    with_output_to_variable hold_ends {report_checks -path_delay min -scenes $name -group_path_count 3 -format end}
    with_output_to_variable hold_path {report_checks -path_delay min -scenes $name}
    puts $report "Scene $name\n$ends\n$setup_path\n$hold_ends\n$hold_path"
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set line [format "timing: %s %s %s worst setup %.1f ps, hold %.1f ps, TNS %.1f ps" $stage $mode $name $setup $hold $tns]
    puts $report $line
    puts $line
}
close $report
if {$stage ne "place"} {
    report_clock_trees $::env(STAGE_DIR)/clock_tree_$mode.rpt {core_clk dfi_clk apb_clk scan_clk}

    # Report the trees again without the OCV derates, as a tree's own skew is quoted
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    report_clock_trees $::env(STAGE_DIR)/clock_tree_nominal_$mode.rpt {core_clk dfi_clk apb_clk scan_clk}
}
