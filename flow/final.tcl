# Nakuru-HCS final database

source flow/setup.tcl
read_views
read_db $::env(ECO)

# Fill every row after routing, with each threshold's fill beside cells of that threshold
# Fill cells carry only the supply rails, so the routed wires stay clean.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(STAGE_DIR)/final.v
