# Pin placement from flow/pin_order.txt

set order_file [open flow/pin_order.txt]
set north {}
set west {}
foreach line [split [read $order_file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line edge pin
    lappend $edge $pin
}
close $order_file

set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# Spread the north pins over the core width, alternating M5 and M7
set count  [llength $north]
set step   [expr {$core_w / $count}]
set index  0
foreach pin $north {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set pitch [expr {$layer eq "M5" ? 0.048 : 0.064}]
    set offset [expr {$layer eq "M5" ? 0.012 : 0.016}]
    set x [expr {$core_x + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $die_h] -pin_size [list [expr {$layer eq "M5" ? 0.024 : 0.032}] 0.2]
    incr index
}

# Spread the west pins over the core height, alternating M4 and M6
set count [llength $west]
set step  [expr {$core_h / $count}]
set index 0
foreach pin $west {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
    set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
    set y [expr {$core_y + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list 0 $y] -pin_size [list 0.2 [expr {$layer eq "M4" ? 0.024 : 0.032}]]
    incr index
}
puts "pins: [llength $north] north, [llength $west] west"
