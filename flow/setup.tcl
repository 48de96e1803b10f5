# Libraries and design read by every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}

# Read the technology, cells and SRAM views
proc read_views {} {
    global platform sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach vt {RVT LVT SLVT} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
            read_liberty $lib
        }
    }
    foreach master $sram_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

set_thread_count $::env(THREADS)
