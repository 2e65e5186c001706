# Spoil a database for the bus plan check's own test
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kind $::env(SPOIL_KIND)

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spoil: net [$net getName] has no driving cell"
}

proc clock_net {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] eq "core_clk"} {
            return $net
        }
    }
    error "spoil: no core_clk net"
}

# Put a flip-flop between a net and one of its loads
proc add_station {load name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
    set old [$load getNet]
    set register [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block "${name}_q"]
    $load disconnect
    $load connect $new
    [$register findITerm D] connect $old
    [$register findITerm Q] connect $new
    [$register findITerm CLK] connect [clock_net]
    lassign [$load getAvgXY] found x y
    $register setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
    $register setPlacementStatus PLACED
    puts "spoil: $name put before [[$load getInst] getName]/[[$load getMTerm] getName]"
}

switch $kind {
    pin {
        # raise one exchange output pin by a pin pitch
        set bterm [$block findBTerm {xchg_e_out[16]}]
        set box [$bterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + 2.52}]
        place_pin -pin_name {xchg_e_out[16]} -layer Metal3 -location [list $x $y] -pin_size {0.6 0.2} -force_to_die_boundary
        puts "spoil: xchg_e_out\[16\] moved to y $y um"
    }
    feedthrough_station {
        # put a register into a lane feedthrough ahead of its east port repeater
        set repeater [driver [[$block findBTerm {xchg_e_out[16]}] getNet]]
        add_station [[$repeater getInst] findITerm A] busplan_station
    }
    window_station {
        # put a register between the launch register and lane 3
        set lane [$block findInst u_lane3]
        add_station [$lane findITerm {win_in[5]}] busplan_station
    }
    repeater {
        # move the cell that drives one lane input pin 1500 um along the row
        set lane [$block findInst $::env(SPOIL_LANE)]
        set output [driver [[$lane findITerm $::env(SPOIL_PIN)] getNet]]
        set inst [$output getInst]
        lassign [$inst getLocation] x y
        set step [expr {round(1500 * $dbu)}]
        set x [expr {$x > $step ? $x - $step : $x + $step}]
        $inst setLocation [expr {$x - $x % 480}] $y
        puts "spoil: [$inst getName] ([[$inst getMaster] getName]) before $::env(SPOIL_LANE)/$::env(SPOIL_PIN) moved 1500 um"
    }
    default {
        error "spoil: unknown kind $kind"
    }
}
write_db $::env(SPOIL_OUT)
