# Scan flop swap

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # Leave the reset and clock mux synchronizers in u_clocks off the chains
    if {[regexp {^(DFF|SDF)} $master_name] && [string match "u_clocks.*" [$inst getName]]} {
        incr kept
        continue
    }
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        if {[regexp {^(DFF|SDF)} $master_name]} {
            error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }

    # Rebuild the flop on the scan master, since SE and SI are pins that the plain flop lacks
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops in u_clocks left as they are"
