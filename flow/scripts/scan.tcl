# Scan insertion by database edits

# Swap every flip-flop for its scan twin and join its enable to scan_en
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set twins {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    }
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $twins $name]} {
            continue
        }
        # the twin has two more pins, so the cell is created afresh under its name
        set master [$db findMaster [dict get $twins $name]]
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $inst_name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: swapped $count flip-flops"
    return $count
}

# Follow a clock pin back through gates and buffers to its port
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                set next $found
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Order cells in bands of rows, alternating direction, starting near a point
proc scan_order {insts band start_y} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int(($y - $start_y) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted {lindex $item 2}]
}

# Stitch one chain per clock domain, never ending on a synchronizer's first stage
proc scan_stitch {chains first_stage_file} {
    set block [ord::get_db_block]
    set band [expr {40 * [$block getDbUnitsPerMicron]}]

    set handle [open $first_stage_file]
    set first_stages {}
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set first_stages [string map {\\ ""} $line] 1
        }
    }
    close $handle

    set domains {}
    foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL"} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        dict lappend domains $root $inst
    }

    foreach {chain clock} $chains {
        if {![dict exists $domains $clock]} {
            error "scan: no flip-flops on $clock for chain $chain"
        }
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        lassign [[lindex [$scan_in getBBox] 0] ll] start_x start_y
        set order [scan_order [dict get $domains $clock] $band 0]

        # move the last flip-flop that is no first stage to the end
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set name [string map {\\ ""} [[lindex $order $index] getName]]
            if {![dict exists $first_stages $name]} {
                break
            }
        }
        if {$index < 0} {
            error "scan: chain $chain has only first synchronizer stages"
        }
        set last [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $last]

        # join scan_in, the flip-flops and scan_out
        set net [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
                $output connect $net
            }
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        scan_drop_tie $old

        set domain_count [llength $order]
        puts "scan: chain $chain on $clock has $domain_count flip-flops, ending on [$last getName]"
        dict unset domains $clock
    }
    dict for {clock insts} $domains {
        puts "scan: warning, [llength $insts] flip-flops on '$clock' are on no chain"
    }
}

# Remove a tie cell and its net once nothing else uses them
proc scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Trace every chain from scan_in to scan_out, through buffers, and fail on a flip-flop that is on
# no chain or on two, or on a chain that ends on a synchronizer's first stage
proc scan_check {chains first_stage_file} {
    set block [ord::get_db_block]
    set handle [open $first_stage_file]
    set first_stages {}
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set first_stages [string map {\\ ""} $line] 1
        }
    }
    close $handle

    set seen {}
    foreach {chain clock} $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set length 0
        set last ""
        while {![scan_reaches $net $scan_out]} {
            set inst [scan_next $net]
            if {$inst eq ""} {
                error "scan: chain $chain breaks after $length flip-flops"
            }
            if {[dict exists $seen [$inst getName]]} {
                error "scan: [$inst getName] is on chain $chain and on chain [dict get $seen [$inst getName]]"
            }
            dict set seen [$inst getName] $chain
            set last $inst
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        if {$last eq "" || [dict exists $first_stages [string map {\\ ""} [$last getName]]]} {
            error "scan: chain $chain ends on [expr {$last eq "" ? "no flip-flop" : [$last getName]}]"
        }
        puts "scan: chain $chain traced, $length flip-flops, last [$last getName]"
    }

    set missing 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} {
            incr missing
        }
    }
    if {$missing > 0} {
        error "scan: $missing scan flip-flops are on no chain"
    }
}

# The flip-flop whose scan input a net reaches through buffers
proc scan_next {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return ""
}

# True when a net reaches the port through buffers
proc scan_reaches {net bterm} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
        set current [lindex $nets $index]
        if {[$bterm getNet] eq $current} {
            return 1
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return 0
}
