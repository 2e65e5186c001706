# Early clock taps for macros

# The kit's fanout limit, which a tree node keeps when taps are hung on it
set clock_max_fanout 8

proc net_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Move each macro clock pin to the clock tree node nearest to the wanted arrival, which is the
# lead ahead of the mean register arrival or of the earliest register that drives the macro,
# with 0.1 ns counted for every 100 um of distance. With a tap cell, each pin gets a buffer of its
# own beside it, driven from that node, and distance counts a third as much.
proc schedule_macro_clocks {clock insts pin lead_ns {tap_cell ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set corner [lindex [dict keys $means] 0]
    set target [expr {[dict get $means $corner] - $lead_ns * 1e-9}]
    puts [format "clock: %s registers arrive at %.3f ns on average at %s, macros target %.3f ns" \
        $clock [expr {[dict get $means $corner] * 1e9}] $corner [expr {$target * 1e9}]]

    # collect the tree's buffers with their arrivals
    set nodes {}
    foreach inst [$block getInsts] {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {[[$inst getMaster] isBlock] || ![macro_clock_free $inst]} {
            continue
        }
        set sta_pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
        if {$sta_pin eq ""} {
            continue
        }
        set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
        if {![dict exists $arrivals $name $corner]} {
            continue
        }
        lappend nodes [list [$output getNet] [dict get $arrivals $name $corner] {*}[$inst getLocation]]
    }

    foreach inst $insts {
        set iterm [$inst findITerm $pin]
        lassign [$inst getLocation] x y

        # lead the earliest register that drives the macro, if it is earlier than the mean
        set wanted $target
        foreach input [$inst getITerms] {
            set net [$input getNet]
            if {![$input isInputSignal] || $input eq $iterm || $net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set clock_pin [[$driver getInst] findITerm CLK]
                if {![$driver isOutputSignal] || $clock_pin eq "NULL"} {
                    continue
                }
                set sta_pin [get_pins -quiet "[[$driver getInst] getName]/CLK"]
                if {$sta_pin eq ""} {
                    continue
                }
                set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
                if {[dict exists $arrivals $name $corner]} {
                    set wanted [expr {min($wanted, [dict get $arrivals $name $corner] - $lead_ns * 1e-9)}]
                }
            }
        }

        # count about 0.1 ns for the tap buffer, whose strong input allows a longer wire to the node
        set reach 1000.0
        if {$tap_cell ne ""} {
            set wanted [expr {$wanted - 0.1e-9}]
            set reach 3000.0
        }

        set best ""
        set best_score 1e9
        foreach node $nodes {
            lassign $node net arrival node_x node_y
            set loads [net_load_count $net]
            if {[$iterm getNet] eq $net} {
                incr loads -1
            }
            if {$loads >= $::clock_max_fanout} {
                continue
            }
            set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
            set score [expr {abs($arrival - $wanted) * 1e9 + $distance / $reach}]
            if {$score < $best_score} {
                set best_score $score
                set best $node
            }
        }
        if {$best eq ""} {
            error "clock: no tree node on $clock for [$inst getName]"
        }
        $iterm disconnect
        if {$tap_cell eq ""} {
            $iterm connect [lindex $best 0]
        } else {
            set tap_name "clock_tap_[string map {. _ \\ "" [ _ ] _} [$inst getName]]"
            set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] $tap_name]
            set tap_net [odb::dbNet_create $block ${tap_name}_net]
            $tap_net setSigType CLOCK
            [$tap findITerm A] connect [lindex $best 0]
            [$tap findITerm X] connect $tap_net
            $iterm connect $tap_net
            lassign [$iterm getAvgXY] found pin_x pin_y
            $tap setLocation $pin_x $pin_y
            $tap setPlacementStatus PLACED
        }
        puts [format "clock: %s/%s on %s, arriving at %.3f ns for %.3f ns" [$inst getName] $pin [[lindex $best 0] getName] \
            [expr {[lindex $best 1] * 1e9}] [expr {$wanted * 1e9}]]
    }
}

# True for a buffer or inverter that reaches a clock port through buffers and inverters alone
proc macro_clock_free {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# Move each clock gate's input so that its registers arrive the given lag after the registers that
# they feed. The gate's own delay and subtree are measured on the tree as it stands.
proc schedule_gate_clocks {clock gates lag_ns tap_cell} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set corner [lindex [dict keys $means] 0]
    set mean [dict get $means $corner]
    foreach gate $gates {
        set gate_arrival [clock_pin_arrival [$gate getName]/CLK $name $corner]
        set gated {}
        set captured {}
        foreach register [gated_registers $gate] {
            lappend gated [clock_pin_arrival [$register getName]/CLK $name $corner]
            foreach load [[[$register findITerm Q] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $register} {
                    lappend captured [clock_pin_arrival [[$load getInst] getName]/CLK $name $corner]
                }
            }
        }
        if {[llength $captured] == 0} {
            error "clock: the registers of [$gate getName] feed no register"
        }
        set subtree [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - $gate_arrival}]
        set wanted [expr {[tcl::mathop::+ {*}$captured] / [llength $captured] + $lag_ns * 1e-9 - $subtree}]
        puts [format "clock: %s drives its registers in %.3f ns, which feed registers at %.3f ns" [$gate getName] \
            [expr {$subtree * 1e9}] [expr {[tcl::mathop::+ {*}$captured] / [llength $captured] * 1e9}]]
        schedule_macro_clocks $clock [list $gate] CLK [expr {($mean - $wanted) * 1e9}] $tap_cell
    }
}

proc clock_pin_arrival {name clock corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    return [dict get $arrivals $clock $corner]
}

# The flip-flops behind a clock gate, through its buffers and inverters
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst eq $gate} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# Move the leaf buffers of the given registers so that these arrive with the reference registers
proc schedule_leaf_clocks {clock registers references tap_cell} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set corner [lindex [dict keys $means] 0]
    set mean [dict get $means $corner]
    set target [tcl::mathop::+ {*}[lmap register $references {clock_pin_arrival [$register getName]/CLK $name $corner}]]
    set target [expr {$target / [llength $references]}]

    # group the registers by their leaf buffer
    set leaves {}
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] [clock_pin_arrival [$register getName]/CLK $name $corner]
            }
        }
    }
    dict for {leaf arrivals} $leaves {
        set inst [[ord::get_db_block] findInst $leaf]
        set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
        set wanted [expr {[clock_pin_arrival $leaf/A $name $corner] - $late}]
        puts [format "clock: leaf %s drives %d registers %.3f ns from the reference at %.3f ns" $leaf \
            [llength $arrivals] [expr {$late * 1e9}] [expr {$target * 1e9}]]
        schedule_macro_clocks $clock [list $inst] A [expr {($mean - $wanted) * 1e9}] $tap_cell
    }
}

# Move each leaf buffer of the tree, one that drives no other buffer, to the middle of its sinks
# where it stands more than limit_um from it
proc relocate_far_leaves {limit_um} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set sinks 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
        if {!$leaf || $sinks == 0} {
            continue
        }
        set mid_x [expr {round($sum_x / $sinks)}]
        set mid_y [expr {round($sum_y / $sinks)}]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($mid_x - $x) + abs($mid_y - $y)) / $dbu}]
        if {$distance > $limit_um} {
            $inst setLocation $mid_x $mid_y
            incr moved
            puts [format "clock: leaf %s moved %.0f um to the middle of its %d sinks" [$inst getName] $distance $sinks]
        }
    }
    puts "clock: $moved leaf buffers moved"
}
