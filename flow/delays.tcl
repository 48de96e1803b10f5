# Nakuru-HCS delays of one corner for timed simulation

source flow/setup.tcl
set corner $::env(CORNER)

# Read the cell views of this corner alone
# With both corners loaded, the fast-corner file of release 1.0 lacked 2,539 unconditional
# arcs and moved other delays by up to 0.17 ps, while the slow-corner file came out the same.
set library_corner [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*]
}
foreach master $sram_masters {
    lappend libraries $platform/lib/NLDM/$master.lib
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(FINAL)

# Time the fast mode at this corner behind the built tree
set ::clock_tree_built 1
set_mode fast
define_scene fast_$corner -mode fast -liberty $libraries
read_sdc -mode fast constraints/fast.sdc
source $platform/setRC.tcl
read_spef $::env(SPEF)
report_parasitic_annotation

# Write the delays
file mkdir $::env(STAGE_DIR)/sdf
write_sdf -scene fast_$corner -digits 2 $::env(STAGE_DIR)/sdf/nakuru_hcs_$corner.sdf
puts "delays: fast mode at the $corner corner to $::env(STAGE_DIR)/sdf/nakuru_hcs_$corner.sdf"
