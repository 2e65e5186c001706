# Antenna diodes at partition edges

# Place one diode on each net, at the given pin, for the detailed placer to legalize
proc add_edge_diodes {prefix pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach pin $pins {
        lassign $pin net x y
        set diode [odb::dbInst_create $block $master "${prefix}_$count"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "antenna: $count diodes for $prefix"
}

# Each input port's net at the port
proc port_diode_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend pins [list $net [$box xMin] [$box yMin]]
    }
    return $pins
}
