# DFI output registers beside their pins

# Find the flop behind each DFI output, through its buffers and inverters
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set stage 0} {$stage < 6} {incr stage} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Move each register that the placer left far from its pin to the pin
# The PC1 sequencer's control registers follow their many inputs to the west
# and sat 230 um from their pins on the east half of the north edge, which
# made their clock to output 905 to 919 ps at the slow corner against about
# 600 ps beside the pins. A register is moved when it lies more than
# port_register_reach um from its pin, and the legalizer then puts it on a
# free site next to it.
set port_register_reach 60.0
set core [$block getCoreArea]
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match dfi* [$bterm getName]]} continue
    set inst [port_register $bterm]
    if {$inst eq ""} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($dbu)}]
    if {$distance <= $port_register_reach} continue
    set x [expr {min(max($pin_x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max($pin_y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
    $inst setLocation $x $y
    lappend port_registers $inst
    puts [format "port_registers: %s to %s, %.1f um away" [$inst getName] [$bterm getName] $distance]
}
puts "port_registers: [llength $port_registers] DFI output registers moved to their pins"
