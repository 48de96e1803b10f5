# Nakuru-HCS clock tree

source flow/setup.tcl
read_corner_views
read_db $::env(PLACED)
read_modes fast
source $platform/setRC.tcl

# Keep repair off flops without a scan twin and off the weakest cells
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7*}

# Price clock wires on M5, where the tree is routed, instead of the platform's signal value
set_wire_rc -clock -layer M5

# Build the trees in the fast mode alone, so that dfi_clk has one master at the mux output
# The skew bound is given because the tree builder otherwise spends skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 60
set_propagated_clock [all_clocks]
write_db $::env(STAGE_DIR)/tree.odb

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc -mode fast constraints/fast.sdc
estimate_parasitics -placement
report_clock_trees $::env(STAGE_DIR)/clock_tree.rpt {core_clk dfi_clk apb_clk}
report_scene_slack tree

# Add the other modes for repair
read_modes {slow shift}
estimate_parasitics -placement
report_scene_slack modes

# Repair setup, then hold at both corners, keeping 10 ps of hold for the routed wires
repair_timing -setup -setup_margin 0
report_scene_slack setup
repair_timing -hold -hold_margin 10
report_scene_slack hold
detailed_placement
check_placement -verbose
write_db  $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

estimate_parasitics -placement
report_scene_slack placed
report_clock_trees $::env(STAGE_DIR)/clock_tree_final.rpt {core_clk dfi_clk apb_clk scan_clk}
