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
