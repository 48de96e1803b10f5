# Nakuru-HCS placement

source flow/setup.tcl
read_views
read_db $::env(FLOORPLAN)
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Keep repair off flops without a scan twin and off the weakest cells
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *xp*_ASAP7*}

# Place globally before the chains exist
global_placement -density 0.68 -pad_left 1 -pad_right 1
write_db $::env(STAGE_DIR)/global.odb

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Repair drive and fanout, scan_en included, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup in the main mode, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement

# Spread cells out of crowded places, judged by global routes
# The L2 and AXI4 data ports run east to west to their logic past the middle FIFO RAMs, where global routing overflowed after the first placement.
set_routing_margins
global_placement -incremental -routability_driven -routability_target_rc_metric 0.85 \
    -routability_inflation_ratio_coef 3 -routability_max_inflation_ratio 4 -density 0.68 -pad_left 1 -pad_right 1
detailed_placement

# Repair the setup that the spreading cost
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

write_db  $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
