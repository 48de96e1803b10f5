# Nakuru-HCS hand-off views

source flow/setup.tcl
set out $::env(STAGE_DIR)
read_corner_views
read_db $::env(FINAL)
set block [ord::get_db_block]

# Write the abstract
# Every layer that the block uses is closed over the whole outline, so the top routes across it on M8 and above only.
file mkdir $out/lef
write_abstract_lef -bloat_occupied_layers $out/lef/nakuru_hcs.lef

# Find the physical-only cells by their class
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend physical $master
    }
}
puts "handoff: physical-only masters [join $physical {, }]"

# Write the netlists with and without them
file mkdir $out/netlist
write_verilog $out/netlist/nakuru_hcs_physical.v
write_verilog -remove_cells $physical $out/netlist/nakuru_hcs.v

# Extract the routed wires
# The kit has one set of extraction rules, so the max and min RC files hold the same extraction.
source $::env(LAYOUT_HOOKS)
layout_extract $platform/rcx_patterns.rules
file mkdir $out/spef
write_spef $out/spef/nakuru_hcs_slow.spef
write_spef $out/spef/nakuru_hcs_fast.spef

# Read every mode behind the built tree, with this layout's parasitics
set ::clock_tree_built 1
read_modes {fast slow shift}
source $platform/setRC.tcl
read_spef $out/spef/nakuru_hcs_slow.spef
report_parasitic_annotation

# Write each mode's constraints as timed here, beside the source files
file mkdir $out/sdc/source
foreach mode {fast slow shift} {
    write_sdc -mode $mode -digits 2 $out/sdc/$mode.sdc
    puts "handoff: constraints of $mode to $out/sdc/$mode.sdc"
}
foreach source [glob constraints/*.sdc] {
    file copy -force $source $out/sdc/source/
}
