# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rows and straps; the M7 straps are the block's supply pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 cut arrays break the kit's via spacing, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM rails on M4, crossed by the M5 straps
define_pdn_grid -name sram -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M2 end-caps on the M1-M2 cuts of the grid. Each cut array of the M1 to M5
# stacks gets M2 20 nm beyond its ends, so that its cuts have the kit's 5 nm
# M2 end-cap: without it, V1 cuts of cells or of the router one M2 track away
# broke the 30 nm corner spacing of two V1 cuts without end-caps (V1.S.3).
proc add_v1_end_caps {extension} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m1    [$tech findLayer M1]
    set m2    [$tech findLayer M2]
    set ext   [expr {round($extension * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            set caps {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {[$via getBottomLayer] ne $m1} continue
                foreach box [$sbox getViaBoxes] {
                    if {[$box getTechLayer] ne $m2} continue
                    lappend caps [list [expr {[$box xMin] - $ext}] [$box yMin] [expr {[$box xMax] + $ext}] [$box yMax]]
                }
            }
            foreach cap $caps {
                odb::dbSBox_create $swire $m2 {*}$cap STRIPE
                incr count
            }
        }
    }
    return $count
}
puts "pdn: [add_v1_end_caps 0.020] M2 end-caps on the grid's V1 cuts"

