# Incremental routing of the cells and nets that an edit of a routed database changed
#
# The repair rounds and the top's ECO stage edit a routed database between
# 'global_route -start_incremental' and the calls below: take eco_snapshot before the edits, and
# after them eco_route_changed with that snapshot. New, resized and moved cells are legalized with
# the other cells held in place, the nets whose pins changed or moved lose their wires, and these nets
# alone are routed again, with up to three rounds of antenna repair.

# The master and place of every instance and the pins of every signal net
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# Legalize, route the changed nets again and repair antennas. Reports go to the reports folder under
# the stage's name, messages start with the label. Returns the number of nets that still break the
# antenna rules.
proc eco_route_changed {before_insts before_nets stage label} {
    global out filler_cells
    set block [ord::get_db_block]
    # Legalize the new, resized and moved cells, holding every other cell where it is
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
            && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Remove the wires of each net whose pins changed or whose cells moved
    lassign [eco_snapshot] after_insts after_nets
    set moved {}
    dict for {name state} $after_insts {
        if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $state} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    dict for {name pins} $after_nets {
        set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
        if {!$changed} {
            foreach pin $pins {
                if {[dict exists $moved [lindex [split $pin /] 0]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    puts "$label: [dict size $moved] cells new, resized or moved, $rerouted nets to route again"

    file delete -force $out/reports/${stage}_congestion.rpt
    global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt

    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

    # Diodes and routing again, up to three passes: in run I one pass left 3 nets over the ratio
    for {set pass 1} {$pass <= 3} {incr pass} {
        if {[check_antennas -report_file $out/reports/${stage}_antenna.rpt] == 0} {
            break
        }
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        detailed_placement
        filler_placement $filler_cells
        global_connect
        detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    }
    set left [check_antennas -report_file $out/reports/${stage}_antenna.rpt]
    puts "$label: $left antenna nets left"
    return $left
}
