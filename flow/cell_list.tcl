# Instances of one saved stage

read_db $::env(STAGE_DB)
set out [open $::env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
puts "cell list: [llength [[ord::get_db_block] getInsts]] instances in $::env(STAGE_DB)"
