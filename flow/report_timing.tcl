# Timing of the placed design in one mode at the slow corner

source flow/setup.tcl
read_views
read_db $::env(STAGE_DIR)/place.odb
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the worst endpoints of each group, the worst path and the totals
set report [open $::env(STAGE_DIR)/timing_$::env(MODE).rpt w]
with_output_to_variable ends {report_checks -path_delay max -group_path_count 3 -format end}
with_output_to_variable path {report_checks -path_delay max}
puts $report $ends
puts $report $path
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]
puts $report [format "worst setup slack %.1f ps\nworst hold slack %.1f ps\ntotal negative setup slack %.1f ps" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$tns * 1e12}]]
close $report
puts [format "timing: %s worst setup %.1f ps, hold %.1f ps, TNS %.1f ps" $::env(MODE) [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$tns * 1e12}]]
