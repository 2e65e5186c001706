# Repair stage on the routed database
#
# A block with a post_route.tcl repairs slew, capacitance, setup and hold on the extracted wires of
# its routed database. The stage runs twice, each round in a session of its own that reads the
# previous round's database (REPAIR_FROM) and writes its own (REPAIR_TO), since the repair sees
# the old wires of the nets that it changes. New and resized cells are legalized with the other cells held in place, the
# nets whose pins changed lose their wires, and these nets alone are routed again. Other blocks
# pass their routed database through unchanged.
source flow/common/load.tcl
source flow/common/image.tcl
source flow/scripts/antenna.tcl

set repair_from $::env(REPAIR_FROM)
set repair_to $::env(REPAIR_TO)
read_db $out/$repair_from.odb
read_corners {slow fast}
set clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
source flow/common/routing.tcl
if {[file exists flow/$block_name/layers.tcl]} {
    source flow/$block_name/layers.tcl
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract the routed database in a session of its own and read the result at both corners
proc read_routed_parasitics {db spef} {
    global thread_count
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -exit -threads $thread_count flow/common/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Each instance's master and location, and each signal net's pins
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

set post_route flow/$block_name/post_route.tcl
if {[file exists $post_route]} {
    source $post_route
    read_routed_parasitics $out/$repair_from.odb $out/$repair_to.spef
    puts "repair: timing on the routed wires before repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout

    lassign [eco_snapshot] before_insts before_nets
    remove_fillers
    global_route -start_incremental

    repair_design -slew_margin $post_route_electrical_margin -cap_margin $post_route_electrical_margin
    repair_timing -setup -skip_last_gasp -setup_margin $post_route_setup_margin
    repair_timing -hold -hold_margin $post_route_hold_margin
    global_connect

    # Legalize the new and resized cells, holding every other cell where it is
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
            && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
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
    puts "repair: [dict size $moved] cells new, resized or moved, $rerouted nets to route again"

    file delete -force $out/reports/${repair_to}_congestion.rpt
    global_route -end_incremental -congestion_report_file $out/reports/${repair_to}_congestion.rpt

    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -output_drc $out/reports/${repair_to}_drc.rpt -droute_end_iter 64 -verbose 1

    if {[check_antennas -report_file $out/reports/${repair_to}_antenna.rpt] > 0} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        detailed_placement
        filler_placement $filler_cells
        global_connect
        detailed_route -output_drc $out/reports/${repair_to}_drc.rpt -droute_end_iter 64 -verbose 1
        check_antennas -report_file $out/reports/${repair_to}_antenna.rpt
    }

    file delete -force $out/$repair_to.spef
}

write_db $out/$repair_to.odb
