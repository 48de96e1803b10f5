# Nakuru-HCS timing model of one mode at one corner

source flow/setup.tcl
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(STAGE_DIR)

# Read the cell views of this corner alone
# With both corners loaded, the fast model took the slow corner's clock-to-output.
set library_corner [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(FINAL)
set ::clock_tree_built 1

# Copy the constraints without their port drivers
# The model would otherwise count the driving cell into every arc from a clock port, and the top adds its own driver.
set model_sdc $out/model_sdc/${mode}_$corner
file mkdir $model_sdc
foreach source [glob constraints/*.sdc] {
    set text [read [set handle [open $source]]]
    close $handle
    set handle [open $model_sdc/[file tail $source] w]
    puts $handle [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
    close $handle
}
read_sdc $model_sdc/$mode.sdc
set_propagated_clock [all_clocks]

# Read this corner's parasitics
read_spef $::env(SPEF)
report_parasitic_annotation

# Write the model
file mkdir $out/lib
set name nakuru_hcs_${mode}_$corner
write_timing_model -library_name $name -cell_name nakuru_hcs $out/lib/$name.lib
puts "timing_model: $mode at the $corner corner to $out/lib/$name.lib"

# Time a few ports of each interface on the block itself, for the read-back of the model
# Each port is timed from or to the edge at its clock port, as a top would see the model. DFI ports count
# from the selected source, because an input delay on the mux output would add the mux's own latency.
if {$mode eq "shift"} {
    set samples [dict create scan_clk {scan_in[0] scan_in[31] scan_out[0] scan_out[31] l2_req_valid l2_rsp_data[0] dfi0_rddata[0] dfi1_wrdata[255] apb_pwdata[0] apb_prdata[0]}]
} else {
    set samples [dict create \
        core_clk {l2_req_valid l2_req_addr[0] l2_req_wdata[255] l2_req_ready l2_rsp_valid l2_rsp_data[0] axi_arready axi_rdata[0] axi_bvalid axi_arvalid axi_awaddr[5] axi_wdata[0]} \
        [dict get {fast dfi_clk_fast slow dfi_clk_slow} $mode] {dfi0_rddata[0] dfi0_rddata_valid[0] dfi1_init_complete dfi1_rddata[255] dfi0_wrdata[0] dfi0_row_cmd[0] dfi1_wrdata_en[7] dfi1_col_addr[4]} \
        apb_clk  {apb_psel apb_pwdata[0] apb_paddr[11] apb_prdata[0] apb_pready apb_pslverr}]
}
set report [open $out/lib/${name}_ports.txt w]
puts $report "# port direction clock setup_slack_ps hold_slack_ps max_arrival_ps min_arrival_ps"
dict for {clock ports} $samples {
    foreach port_name $ports {
        set port [get_ports $port_name]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
            set side -from
        } else {
            set_output_delay 0 -clock $clock $port
            set side -to
        }

        # Time outputs from their launching clock alone, as the model's clock-to-output arcs are
        # A reset pin's bound to a gated valid or ready port is a path group of its own, which report_checks prints first.
        # DFI outputs are launched by dfi_clk, the mux output.
        set launch [expr {[string match dfi_clk_* $clock] ? "dfi_clk" : $clock}]
        set from_clock [expr {$direction eq "input" ? {} : [list -from [get_clocks $launch]]}]
        set figures {}
        foreach delay {max min} {
            with_output_to_variable path {report_checks {*}$from_clock $side $port -path_delay $delay -digits 2}
            if {![regexp {([-\d.]+)\s+data arrival time} $path -> arrival] || ![regexp {([-\d.]+)\s+slack} $path -> slack]} {
                error "timing_model: no $delay path $side $port_name"
            }
            dict set figures $delay [list $slack $arrival]
        }
        puts $report [format "%s %s %s %.2f %.2f %.2f %.2f" $port_name $direction $clock \
            [lindex [dict get $figures max] 0] [lindex [dict get $figures min] 0] \
            [lindex [dict get $figures max] 1] [lindex [dict get $figures min] 1]]
    }
}
close $report
puts "timing_model: port timing of the block to $out/lib/${name}_ports.txt"
