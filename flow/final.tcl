# Nakuru-HCS final database

source flow/setup.tcl
read_views
read_db $::env(ECO)

# Fill every row after routing
# Fill cells carry only the supply rails, so the routed wires stay clean.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R} $::env(STAGE_DIR)/final.v
