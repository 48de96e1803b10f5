# SRAM placement

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]

# Width of the keep-out on a master's pin edge: five hold buffers for each input at 60% density
proc pin_keepout {master} {
    global buffer_area dbu
    set inputs 0
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr pins
            if {[$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set height [expr {[$master getHeight] / double($dbu)}]
    set depth [expr {5 * $inputs * $buffer_area / ($height * 0.6)}]

    # Double it where the pins take every M4 track
    # The router left shorts on M6 at the data RAMs' pin edges, where the nets have no room to stagger their vias.
    if {$pins * 0.048 > 0.5 * $height} {
        set depth [expr {2 * $depth}]
    }
    return [expr {max(2.0, ceil($depth / 0.216) * 0.216)}]
}

# Place one SRAM and keep its pin edge free for hold buffers
proc place_sram {inst x y orientation} {
    global block dbu core_x core_y
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_x + round(($x - $core_x) / 0.054) * 0.054}]
    set y [expr {$core_y + round(($y - $core_y) / 0.270) * 0.270}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set keepout [pin_keepout $master]
    if {$orientation eq "R0"} {
        set x1 [expr {$x - $keepout}]
        set x2 $x
    } else {
        set x1 [expr {$x + $width}]
        set x2 [expr {$x + $width + $keepout}]
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
    $blockage setSoft
    puts [format "macros: %-40s %-18s %8.3f %8.3f %s keep-out %.2f" [$inst getName] [$master getName] $x $y $orientation $keepout]
}

# Find the SRAMs of a unit, in name order
proc srams_of {unit master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master_name && [string match "$unit.*" $name]} {
            lappend found [list $name $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc width_of {inst} {
    global dbu
    return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

# North band: one write-FIFO and read-FIFO pair under each byte lane, pins facing each other
set port_bits 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(l2|axi|dfi0|dfi1)_} [$bterm getName]]} {
        incr port_bits
    }
}
set strip_depth [expr {ceil($port_bits * 0.3645 / 0.5 / $core_w / 0.54) * 0.54}]
puts [format "macros: north strip %.2f um for %d port bits" $strip_depth $port_bits]
set lane_pitch [expr {$core_w / 8.0}]
set lane 0
foreach unit {u_dfi0 u_dfi1} {
    set write_fifo {}
    set read_fifo {}
    foreach inst [srams_of $unit fakeregfile_64x64] {
        set clocks [get_property [get_pins [$inst getName]/wclk] clocks]
        if {[lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] >= 0} {
            lappend write_fifo $inst
        } else {
            lappend read_fifo $inst
        }
    }
    if {[llength $write_fifo] != 4 || [llength $read_fifo] != 4} {
        error "macros: $unit has [llength $write_fifo] write-FIFO and [llength $read_fifo] read-FIFO RAMs, 4 of each expected"
    }
    foreach write_ram $write_fifo read_ram $read_fifo {
        set keepout [pin_keepout [$write_ram getMaster]]
        set gap [expr {2 * $keepout + 6.0}]
        set centre [expr {$core_x + ($lane + 0.5) * $lane_pitch}]
        set height [expr {[[$write_ram getMaster] getHeight] / double($dbu)}]
        set y [expr {$core_y + $core_h - $strip_depth - $height}]
        place_sram $write_ram [expr {$centre - $gap / 2 - [width_of $write_ram]}] $y MY
        place_sram $read_ram  [expr {$centre + $gap / 2}] $y R0
        incr lane
    }
}

# South edge: payload RAMs under their queues, tag and write-buffer RAMs in the centre
set payload0 [srams_of u_queue0 fakeram7_128x64]
set payload1 [srams_of u_queue1 fakeram7_128x64]
set tags     [srams_of u_tag_path fakeram_256x64]
set wb_data  [srams_of u_write_buffer fakeram7_64x256]
set wb_mask  [srams_of u_write_buffer fakeram7_128x64]
if {[llength $payload0] != 1 || [llength $payload1] != 1 || [llength $tags] != 4 || [llength $wb_data] != 2 || [llength $wb_mask] != 1} {
    error "macros: south SRAMs found: payload [llength $payload0]+[llength $payload1], tag [llength $tags], write buffer [llength $wb_data]+[llength $wb_mask]"
}
set channel 4.0
place_sram [lindex $payload0 0] [expr {$core_x + 1.0}] $core_y MY
place_sram [lindex $payload1 0] [expr {$core_x + $core_w - 1.0 - [width_of [lindex $payload1 0]]}] $core_y R0

# Centre row: the two data RAMs face each other across the write-buffer channel
# Facing the data RAMs' 512 pins each at a narrow gap, or at the mask RAM's pins, overflowed global routing there.
set west_row [list [lindex $tags 0] [lindex $tags 1] [lindex $wb_mask 0] [lindex $wb_data 0]]
set east_row [list [lindex $wb_data 1] [lindex $tags 2] [lindex $tags 3]]
set data_channel 40.0
set centre [expr {$core_x + $core_w / 2.0}]

# Pack the west half leftwards from the channel, pins facing east
set x [expr {$centre - $data_channel / 2.0}]
foreach inst [lreverse $west_row] {
    set x [expr {$x - [pin_keepout [$inst getMaster]] - [width_of $inst]}]
    place_sram $inst $x $core_y MY
    set x [expr {$x - $channel}]
}
set payload_edge [expr {$core_x + 1.0 + [width_of [lindex $payload0 0]] + [pin_keepout [[lindex $payload0 0] getMaster]] + $channel}]
if {$x < $payload_edge} {
    error "macros: the west half of the south row runs into the payload RAM by [format %.1f [expr {$payload_edge - $x}]] um"
}

# Pack the east half rightwards from the channel, pins facing west
set x [expr {$centre + $data_channel / 2.0}]
foreach inst $east_row {
    set x [expr {$x + [pin_keepout [$inst getMaster]]}]
    place_sram $inst $x $core_y R0
    set x [expr {$x + [width_of $inst] + $channel}]
}
set payload_edge [expr {$core_x + $core_w - 1.0 - [width_of [lindex $payload1 0]] - [pin_keepout [[lindex $payload1 0] getMaster]]}]
if {$x > $payload_edge} {
    error "macros: the east half of the south row runs into the payload RAM by [format %.1f [expr {$x - $payload_edge}]] um"
}

# Keep global placement out of the write-buffer channel
# At TQ_DEPTH 30 the placer filled the channel to 67% (59% at depth 28), and global routing overflowed at its
# corners and over the first data RAM's east edge, where only M6 crosses. The blockage is soft, so that the
# legalizer and timing repair can still put cells there, and it leaves the pin keep-outs to the hold buffers.
set channel_blockage [odb::dbBlockage_create $block \
    [expr {round(($centre - $data_channel / 2.0) * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {round(($centre + $data_channel / 2.0) * $dbu)}] \
    [expr {round(($core_y + [[[lindex $wb_data 0] getMaster] getHeight] / double($dbu)) * $dbu)}]]
$channel_blockage setSoft
