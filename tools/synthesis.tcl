# Synthesis with gatesyn

# Read settings from make
set out_dir   $::env(SYNTH_OUT)
set rtl_files $::env(RTL_FILES)
set tq_depth  $::env(TQ_DEPTH)
set sdc_file  $::env(SYNTH_SDC)
set_thread_count $::env(THREADS)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the slow corner, RVT first for the time unit, macros last
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
    read_liberty $lib
}

# Bar flops without a scan twin, so that every plain flop can become SDFH later
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
read_rtl -top nakuru_hcs -parameter TQ_DEPTH=$tq_depth {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every instantiated clock gate, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

# Write the inner stages as hints for the equivalence check, which leaves the netlist as it is
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt

# Check the SLVT share
set cells [get_cells *]
set slvt [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]]
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "synthesis: %d cells, %d SLVT (%.1f%%)" [llength $cells] $slvt $share]
if {$share > 28.0} {
    puts "synthesis: SLVT share over 28%"
    exit 1
}

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
