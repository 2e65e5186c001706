# Top status ECO on the routed database
#
# The layout is synthesized with the ring node in flow/moira_duc/base, and these edits give its
# netlist the status loop of rtl/top/top_ring_node.sv: the loop's core side loses its reset, and
# the ring side clears its copy and reads it as 0 while CORE_READY is 0. Each edit finds its
# registers by the names that synthesis gives them and stops if the database does not hold them as
# the edit expects. The sign-off's equivalence checks compare the result with the RTL as it stands.
source flow/common/load.tcl
source flow/scripts/antenna.tcl
source flow/common/eco_route.tcl

set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $out/$eco_from.odb
read_corners {slow fast}
set clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
source flow/common/routing.tcl
source flow/moira_duc/layers.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_fail {text} {
    error "eco: $text"
}

# Find a register by its synthesized name, which ends in the mapped cell's suffix
proc status_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] registers named $name, where the edit expects one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "no connected pin [$inst getName]/$pin"
    }
    return [$iterm getNet]
}

# Create a cell beside a register, with a new net on its output
proc new_cell {master_name name output near} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {[$block findInst $name] ne "NULL"} {
        eco_fail "the database already holds $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $output] connect $net
    return $inst
}

# Sort the loads of a net into scan and functional ones, looking through the buffers of the repair
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || $master eq "sg13g2_antennanp"} {
            continue
        }
        if {[regexp {^sg13g2_(buf_[0-9]+|dlygate.*)$} $master]} {
            set below [functional_loads [pin_net $inst X]]
            if {[llength $below] == 0} {
                continue
            }
            foreach load [[pin_net $inst X] getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
                    eco_fail "buffer [$inst getName] drives both scan and functional loads"
                }
            }
        }
        lappend loads $iterm
    }
    return $loads
}

lassign [eco_snapshot] before_insts before_nets
remove_fillers
global_route -start_incremental

# Copy of PLAYING and UNDERFLOW
# Each copy register's next state and every functional load of its output are ANDed with
# CORE_READY. The scan path from its output stays as it is.
set core_ready [pin_net [status_register u_ring.core_ready] Q]
foreach bit {0 1} {
    set register [status_register "u_ring.status_shadow\[$bit\]"]

    set clear [new_cell sg13g2_and2_1 eco_status_clear_$bit X $register]
    [$clear findITerm A] connect [pin_net $register D]
    [$clear findITerm B] connect $core_ready
    [$register findITerm D] disconnect
    [$register findITerm D] connect [pin_net $clear X]

    set output [pin_net $register Q]
    set loads [functional_loads $output]
    if {[llength $loads] == 0} {
        eco_fail "[$register getName] drives no functional load"
    }
    set value [new_cell sg13g2_and2_1 eco_status_value_$bit X $register]
    [$value findITerm A] connect $output
    [$value findITerm B] connect $core_ready
    foreach load $loads {
        $load disconnect
        $load connect [pin_net $value X]
    }
    puts "eco: [$register getName] cleared while CORE_READY is 0, [llength $loads] loads read it through\
        eco_status_value_$bit"
}

# Core side of the status loop
# The request synchronizer and the acknowledge lose their reset, each to a tie cell of its own as
# the flow gives every other tied pin.
set count 0
foreach name {u_ring.u_status_req_sync.stage1 u_ring.status_req_core u_ring.status_ack} {
    set register [status_register $name]
    set reset [$register findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        eco_fail "[$register getName] has no reset pin to release"
    }
    set tie [new_cell sg13g2_tiehi eco_status_tie_$count L_HI $register]
    set old [$reset getNet]
    $reset disconnect
    $reset connect [pin_net $tie L_HI]
    if {[llength [$old getITerms]] < 2} {
        eco_fail "reset net [$old getName] drives nothing once [$register getName] leaves it"
    }
    puts "eco: [$register getName] taken off reset net [$old getName]"
    incr count
}
global_connect

if {[eco_route_changed $before_insts $before_nets $eco_to eco] != 0} {
    eco_fail "nets break the antenna rules after the ECO's routing"
}
write_db $out/$eco_to.odb
