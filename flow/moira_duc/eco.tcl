# Top edits before routing

# The lanes' abstract has no antenna values, so each lane input and each gate that a lane
# drives gets a diode beside it
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "duc_lane"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $net $x $y]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lassign [$load getAvgXY] found x y
                lappend pins [list $net $x $y]
            }
        }
    }
}
add_edge_diodes lane_diode $pins

source flow/moira_duc/layers.tcl

# Repair antennas at global route by jumpers alone. In run K the diodes moved cells on a net from
# one SRAM pin channel to the next, whose 3.5 mm route round the bank array the incremental route
# could not find again, so it crossed a bank with no capacity and stopped (GRT-0232). Detailed
# routing's own antenna repair places the diodes.
set global_route_antenna_args -jumper_only
