# Floorplan and scan targets
#
# Usage: openroad -exit -no_splash tests/floorplan/check_floorplan.tcl
# with CHECK_BLOCK (duc_lane or moira_duc), CHECK_FLOORPLAN (the 2_floorplan odb) and
# CHECK_PLACED (the placed odb with its scan chains).

set block_name $::env(CHECK_BLOCK)
set failures 0
set checks 0

proc verdict {ok text} {
    global failures checks
    incr checks
    if {$ok} {
        puts "  pass: $text"
    } else {
        puts "  FAIL: $text"
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_physical {master} {
    set name [$master getName]
    return [expr {[string match *fill* $name] || [string match *decap* $name] \
        || [string match *tap* $name] || [string match *antenna* $name]}]
}

# read the flow settings
source flow/common/config.tcl
source flow/$block_name/setup.tcl

# Utilization and outline at the floorplan
puts "floorplan: [file tail $::env(CHECK_FLOORPLAN)]"
read_db $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "  core %.1f x %.1f um, utilization %.3f" $core_width $core_height $utilization]

if {$block_name eq "duc_lane"} {
    verdict [expr {abs($core_height / $core_width - 1.5) < 0.075}] \
        [format "lane outline 1:%.2f is 1:1.5 within 5%%" [expr {$core_height / $core_width}]]
    verdict [expr {abs($utilization - 0.52) <= 0.02}] \
        [format "starting utilization %.3f is 0.52 within 0.02" $utilization]
} else {
    verdict [expr {abs($core_width / $core_height - 3.0) < 0.15}] \
        [format "top outline %.2f:1 is 3:1 within 5%%" [expr {$core_width / $core_height}]]
}

# Macros on their edges and orientations
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    verdict [expr {$status eq "FIRM" || $status eq "LOCKED"}] "$name is fixed ($status)"
    if {[string match *RM_IHPSG13_1P_256x32* [$master getName]]} {
        verdict [expr {$orient eq "MX"}] "$name faces its pins north ($orient)"
        verdict [expr {abs([microns [$box yMin]] - [microns [$core yMin]]) < 1.0}] \
            "$name stands on the south core edge"
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= [$box xMin] - round(19.5 * [$block getDbUnitsPerMicron]) \
                && [$area xMax] >= [$box xMax] + round(19.5 * [$block getDbUnitsPerMicron]) \
                && [$area yMax] >= [$box yMax] + round(19.5 * [$block getDbUnitsPerMicron])} {
                set covered 1
            }
        }
        verdict $covered "$name has a 20 um keep-out"
    }
    if {[string match *RM_IHPSG13_1P_512x64* [$master getName]]} {
        verdict [expr {[microns [$box xMin]] - [microns [$core xMin]] < 1600.0}] \
            "$name stands in the west SRAM array"
    }
    if {[$master getName] eq "duc_lane"} {
        verdict [expr {$orient eq "R0"}] "$name is placed in R0 ($orient)"
    }
}

# Partition row and channels
if {$block_name eq "moira_duc"} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "duc_lane"} {
            lappend lanes [list [[$inst getBBox] xMin] $inst]
        }
    }
    set lanes [lsort -integer -index 0 $lanes]
    verdict [expr {[llength $lanes] == 4}] "four partitions found ([llength $lanes])"
    for {set k 0} {$k < [llength $lanes] - 1} {incr k} {
        set west [lindex $lanes $k 1]
        set east [lindex $lanes [expr {$k + 1}] 1]
        set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        verdict [expr {$channel >= 0 && $channel <= 30.0}] \
            [format "channel between %s and %s is %.1f um, at most 30" [$west getName] [$east getName] $channel]
        verdict [expr {[[$west getBBox] yMin] == [[$east getBBox] yMin]}] \
            "[$west getName] and [$east getName] stand in one row"
        verdict [expr {[string match *u_lane$k [$west getName]]}] "u_lane$k is number $k from the west"
    }
}

# Pin sides
proc pin_side {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [$bterm getBBox]
    set tolerance [expr {[$block getDbUnitsPerMicron] * 2}]
    if {[$box yMax] >= [$die yMax] - $tolerance} {
        return north
    }
    if {[$box yMin] <= [$die yMin] + $tolerance} {
        return south
    }
    if {[$box xMin] <= [$die xMin] + $tolerance} {
        return west
    }
    if {[$box xMax] >= [$die xMax] - $tolerance} {
        return east
    }
    return inside
}

if {$block_name eq "duc_lane"} {
    set rules {
        win_* north ifout* north xchg_w_* west xchg_e_* east * south
    }
} else {
    set rules {
        iq_* west dac_* east * south
    }
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} {
            if {[pin_side $bterm] ne $side} {
                lappend wrong "$name on [pin_side $bterm], wanted $side"
            }
            break
        }
    }
}
verdict [expr {[llength $wrong] == 0}] "every pin is on its edge [lrange $wrong 0 4]"

if {$block_name eq "duc_lane"} {
    set unmatched 0
    for {set bit 0} {$bit < 48} {incr bit} {
        foreach {west east} {xchg_w_in xchg_e_out xchg_w_out xchg_e_in} {
            set a [[$block findBTerm "$west\[$bit\]"] getBBox]
            set b [[$block findBTerm "$east\[$bit\]"] getBBox]
            if {[$a yMin] != [$b yMin]} {
                incr unmatched
            }
        }
    }
    verdict [expr {$unmatched == 0}] "exchange pins stand at matching heights ($unmatched apart)"
}

# Routing layers of the flow
verdict [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] \
    "signal routing is bounded to $min_layer..$max_layer"

# Scan chains in the placed database
puts "placed: [file tail $::env(CHECK_PLACED)]"
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(CHECK_PLACED)
set block [[$placed_db getChip] getBlock]

# Supplies and macro legality in the placed database
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
verdict [expr {$unpowered == 0}] "every supply pin is connected ($unpowered are not)"

set macro_boxes {}
set core [$block getCoreArea]
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach other $macro_boxes {
        if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] \
            && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
            incr outside
        }
    }
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict [expr {$outside == 0}] "every macro lies inside the core and overlaps no other ($outside faults)"

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [string match sg13g2_*df* [$master getName]]} {
        if {[string match sg13g2_sdf* [$master getName]]} {
            dict set flops [$inst getName] $inst
        } else {
            lappend plain [$inst getName]
        }
    }
}
verdict [expr {[llength $plain] == 0}] "every flip-flop is a scan flip-flop ([llength $plain] are not)"

# Follow a scan net through repair buffers to the next scan input, or to the net with the port
proc scan_successor {net} {
    set queue [list $net]
    set visited {}
    set port_net $net
    while {[llength $queue] > 0 && [dict size $visited] < 256} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$current getName]]} {
            continue
        }
        dict set visited [$current getName] 1
        if {[llength [$current getBTerms]] > 0} {
            set port_net $current
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list [$iterm getInst] $current]
            }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [list "" $port_net]
}

proc scan_output_net {net} {
    return [lindex [scan_successor $net] 1]
}

set seen {}
foreach {index clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set broken ""
    while {1} {
        set next [scan_successor $net]
        set net [lindex $next 1]
        set next [lindex $next 0]
        if {$next eq ""} {
            break
        }
        if {[dict exists $seen [$next getName]]} {
            set broken "loop at [$next getName]"
            break
        }
        dict set seen [$next getName] $index
        incr length
        set last [$next getName]
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            set broken "no Q net at $last"
            break
        }
    }
    set ends 0
    set net [scan_output_net $net]
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
            set ends 1
        }
    }
    verdict [expr {$broken eq "" && $ends && $length > 0}] \
        "chain $index ($clock) runs from scan_in to scan_out through $length flip-flops $broken"
    verdict [expr {![string match *stage1* $last]}] "chain $index does not end on a synchronizer's first stage ($last)"
}
verdict [expr {[dict size $seen] == [dict size $flops]}] \
    "the chains hold every scan flip-flop ([dict size $seen] of [dict size $flops])"

puts "floorplan check: $checks checks, $failures failed"
if {$failures > 0 || $checks < 10} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
