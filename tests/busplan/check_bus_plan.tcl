# Bus plan check
#
# Usage: openroad -no_splash -exit -threads 4 tests/busplan/check_bus_plan.tcl
# with BUSPLAN_BLOCK (duc_lane or moira_duc) and BUSPLAN_DB (a placed or routed odb of that block).
# BUSPLAN_ROUTED=1 fails a database without detailed routing, and BUSPLAN_PLAN and BUSPLAN_SPEC
# name other copies of the two documents.

# Most figures come from the Buses table of the bus plan. The exchange layers come from the text of
# the same section, the block layers from the Floorplan section of the specification, and the
# exchange pin pitch from the lane floorplan script.
set plan_file [expr {[info exists ::env(BUSPLAN_PLAN)] ? $::env(BUSPLAN_PLAN) : "doc/bus_plan.rst"}]
set spec_file [expr {[info exists ::env(BUSPLAN_SPEC)] ? $::env(BUSPLAN_SPEC) : "doc/spec.rst"}]
set lane_floorplan_file flow/duc_lane/floorplan.tcl

# Registers and ports of each bus, by the names that synthesis gives them
set lane_ports {
    window     {win_in win_valid}
    exchange   {xchg_w_in xchg_e_in xchg_w_out xchg_e_out}
    if_out     {ifout}
    lane_ctl   {lane_ctl}
    core_rst_n {core_rst_n}
    ring_rst_n {ring_rst_n}
    ring       {ring_in_data ring_in_frame ring_out_data ring_out_frame}
}
set lane_input_register {u_farrow.window_e3 u_farrow.in_phase_samples u_farrow.quadrature_samples}
set lane_ctl_register {commit apply active}
set lane_reset_stage {core_rst_n u_core_reset.stage ring_rst_n u_ring_reset.stage}
set top_launch_register {u_segment.u_gather.win_data u_dac.win_valid}
set top_lane_ctl_register {lane_ctl u_segment.commit}
set top_reset_sync {core_rst_n u_core_reset.stage2 ring_rst_n u_ring_reset.stage2}
set top_dac_register {dac_data dac_frame}
set segment_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set repeater_cells {^sg13g2_(buf|inv|dlygate)}
set inverter_cells {^sg13g2_inv}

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

proc abort {text} {
    puts "  FAIL: $text"
    puts "BUS PLAN CHECK FAIL"
    exit 1
}

proc not_checked {text} {
    puts "  not checked: $text"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the inputs
foreach name {BUSPLAN_DB BUSPLAN_BLOCK} {
    if {![info exists ::env($name)]} {
        abort "$name is not set"
    }
}
set block_name $::env(BUSPLAN_BLOCK)
if {$block_name ni {duc_lane moira_duc}} {
    abort "BUSPLAN_BLOCK is $block_name, not duc_lane or moira_duc"
}
set routed_required [expr {[info exists ::env(BUSPLAN_ROUTED)] && $::env(BUSPLAN_ROUTED) eq "1"}]
puts "bus plan check of $block_name: $::env(BUSPLAN_DB)"
foreach file [list $::env(BUSPLAN_DB) $plan_file $spec_file $lane_floorplan_file] {
    if {![file readable $file]} {
        abort "cannot read $file"
    }
}

# Read the bus table, a simple table whose border sets the columns
proc read_table {file title} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -exact $lines $title]
    if {$start < 0 || ![regexp {^-+$} [lindex $lines [expr {$start + 1}]]]} {
        return {}
    }
    set borders {}
    for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^(=+ +)+=+$} $line]} {
            lappend borders $index
            if {[llength $borders] == 3} {
                break
            }
        } elseif {[llength $borders] == 0 && [regexp {^[A-Za-z]} $line] && [regexp {^-+$} [lindex $lines [expr {$index + 1}]]]} {
            return {}
        }
    }
    if {[llength $borders] < 3} {
        return {}
    }
    set starts {}
    foreach span [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]] {
        lappend starts [lindex $span 0]
    }
    set rows {}
    for {set index [expr {[lindex $borders 0] + 1}]} {$index < [lindex $borders 2]} {incr index} {
        if {$index == [lindex $borders 1]} {
            continue
        }
        set line [lindex $lines $index]
        set cells {}
        for {set column 0} {$column < [llength $starts]} {incr column} {
            set first [lindex $starts $column]
            set last [expr {$column + 1 < [llength $starts] ? [lindex $starts [expr {$column + 1}]] - 1 : "end"}]
            lappend cells [string trim [string range $line $first $last]]
        }
        if {[lindex $cells 0] eq "" && [llength $rows] > 0} {
            set previous [lindex $rows end]
            set joined {}
            foreach old $previous new $cells {
                lappend joined [string trim "$old $new"]
            }
            lset rows end $joined
        } elseif {[string trim $line] ne ""} {
            lappend rows $cells
        }
    }
    return $rows
}

puts "plan: $plan_file"
set rows [read_table $plan_file Buses]
set header {Bus Width {From, to} Stations Repeaters {Route, layers} Cycles}
if {[llength $rows] < 2 || [lindex $rows 0] ne $header} {
    abort "the Buses table of the bus plan cannot be read (columns [lindex $rows 0], wanted $header)"
}
set plan {}
foreach row [lrange $rows 1 end] {
    lassign $row bus width route_ends stations repeaters route cycles
    set key [string map {`` "" "IF out, lane k" if_out "window, lane k" window "DAC port" dac_port "segment read" segment_read} $bus]
    set spacing ""
    regexp {^([0-9.]+) um$} $repeaters -> spacing
    # a layer list (M3 M5) or a range (M2-M5)
    set layers {}
    if {[regexp {\mM([0-9])-M([0-9])\M} $route -> first last]} {
        for {set number $first} {$number <= $last} {incr number} {
            lappend layers Metal$number
        }
    } else {
        foreach {-> number} [regexp -all -inline {\mM([0-9])\M} $route] {
            lappend layers Metal$number
        }
    }
    set edge [string trim [lindex [split $route ,] 0]]
    dict set plan $key [dict create width $width stations $stations repeaters $repeaters spacing $spacing \
        edge $edge layers $layers cycles $cycles]
}
set missing {}
foreach key {window exchange if_out dac_port lane_ctl segment_read core_rst_n ring_rst_n ring} {
    if {![dict exists $plan $key]} {
        lappend missing $key
    }
}
if {[llength $missing] > 0} {
    abort "the Buses table of the bus plan has no row for $missing"
}
foreach key [dict keys $plan] {
    set entry [dict get $plan $key]
    puts [format "  %-12s width %-6s stations %-11s repeaters %-9s route %s %s" $key [dict get $entry width] \
        [dict get $entry stations] [dict get $entry repeaters] [dict get $entry edge] [dict get $entry layers]]
}

# Read the layer ranges and the pin pitch that the tables do not give
proc read_text {file} {
    set handle [open $file]
    set text [regsub -all {\s+} [read $handle] " "]
    close $handle
    return $text
}

proc layer_range {first last} {
    set layers {}
    for {set number [string index $first end]} {$number <= [string index $last end]} {incr number} {
        lappend layers Metal$number
    }
    return $layers
}

if {![regexp {exchange feedthroughs route on (Metal[0-9]) to (Metal[0-9]) inside the lanes} [read_text $plan_file] -> first last]} {
    abort "the bus plan gives no layers for the exchange feedthroughs"
}
set exchange_layers [layer_range $first $last]
set spec_text [read_text $spec_file]
if {![regexp {partition routes signals on (Metal[0-9]) to (Metal[0-9])} $spec_text -> first last]} {
    abort "the specification gives no signal layers for the partition"
}
set block_layers(duc_lane) [layer_range $first $last]
if {![regexp {top routes signals on (Metal[0-9]) to (Metal[0-9])} $spec_text -> first last]} {
    abort "the specification gives no signal layers for the top"
}
set block_layers(moira_duc) [layer_range $first $last]
if {![regexp {set pin_pitch ([0-9.]+)} [read_text $lane_floorplan_file] -> pin_pitch]} {
    abort "the lane floorplan gives no exchange pin pitch"
}
puts "  exchange feedthroughs on $exchange_layers, $block_name signals on $block_layers($block_name), exchange pin pitch $pin_pitch um"

# Read the database
read_db $::env(BUSPLAN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
    abort "the database holds [$block getName], not $block_name"
}

# Every cell must be placed for the distances to mean anything
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
verdict [expr {$unplaced == 0}] "every cell is placed ($unplaced are not)"

# Netlist helpers
proc is_repeater {inst} {
    global repeater_cells
    return [regexp $repeater_cells [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

proc base_name {name} {
    return [regsub {\$.*$} [regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] ""] ""]
}

proc signal_inputs {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend result $iterm
        }
    }
    return $result
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Loads that do something, leaving out antenna diodes
proc net_loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([signal_output [$iterm getInst]] ne "" || [is_register [$iterm getInst]] \
            || [[[$iterm getInst] getMaster] isBlock])} {
            lappend result $iterm
        }
    }
    return $result
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc bterm_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc inst_text {inst} {
    set box [$inst getBBox]
    return [format "%s (%s at %.0f, %.0f)" [plain [$inst getName]] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# Walk back from a load through repeaters to the cell or port that drives it. Registers whose
# names are not among the sources are counted as stations and walked through, and with the
# sources "*" the first register ends the walk.
proc trace_back {net point sources} {
    set result [dict create repeaters {} stations {} spans {} nets {} inverters 0 end none end_object "" end_text ""]
    while {1} {
        if {$net eq "NULL"} {
            dict set result end_text "an unconnected pin"
            return $result
        }
        if {[llength [dict get $result nets]] > 200} {
            dict set result end_text "a chain of over 200 repeaters"
            return $result
        }
        dict lappend result nets $net
        set driver [net_driver $net]
        if {$driver eq ""} {
            set ports {}
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend ports $bterm
                }
            }
            if {[llength $ports] > 0} {
                set port [lindex $ports 0]
                dict lappend result spans [distance [bterm_point $port] $point]
                dict set result end port
                dict set result end_object $port
                dict set result end_text "port [$port getName]"
            } else {
                dict set result end_text "an undriven net [$net getName]"
            }
            return $result
        }
        set inst [$driver getInst]
        dict lappend result spans [distance [iterm_point $driver] $point]
        set base [base_name [$inst getName]]
        if {[is_repeater $inst] && [llength [signal_inputs $inst]] == 1} {
            dict lappend result repeaters $inst
            if {[regexp $::inverter_cells [[$inst getMaster] getName]]} {
                dict incr result inverters
            }
            set input [lindex [signal_inputs $inst] 0]
            set point [iterm_point $input]
            set net [$input getNet]
            continue
        }
        if {[is_register $inst] && $sources ne "*" && $base ni $sources && [llength [dict get $result stations]] < 4 \
            && [$inst findITerm D] ne "NULL"} {
            dict lappend result stations $inst
            set input [$inst findITerm D]
            set point [iterm_point $input]
            set net [$input getNet]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            dict set result end macro
        } elseif {[is_register $inst]} {
            dict set result end register
        } else {
            dict set result end logic
        }
        dict set result end_object $driver
        dict set result end_text "[inst_text $inst] pin [[$driver getMTerm] getName]"
        return $result
    }
}

proc trace_pin {iterm sources} {
    return [trace_back [$iterm getNet] [iterm_point $iterm] $sources]
}

proc trace_port {bterm sources} {
    return [trace_back [$bterm getNet] [bterm_point $bterm] $sources]
}

# Names of the registers or other cells where walks ended
proc path_sources {paths} {
    set names {}
    foreach {text path} $paths {
        if {[dict get $path end] eq "register"} {
            lappend names [base_name [[[dict get $path end_object] getInst] getName]]
        } else {
            lappend names [dict get $path end_text]
        }
    }
    return [lsort -unique $names]
}

proc all_known {items known} {
    foreach item $items {
        if {$item ni $known} {
            return 0
        }
    }
    return [expr {[llength $items] > 0}]
}

# Registers, macros and output ports that a net reaches through combinational cells
proc fanout_cone {net {through_logic 1}} {
    set queue [list $net]
    set seen {}
    set registers {}
    set ports {}
    set logic {}
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach port [$current getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports $port
            }
        }
        foreach load [net_loads $current] {
            set inst [$load getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                lappend registers $load
            } elseif {$through_logic || [is_repeater $inst]} {
                lappend queue [[signal_output $inst] getNet]
            } else {
                lappend logic $load
            }
        }
    }
    return [dict create registers $registers ports $ports logic $logic]
}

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

proc port_bits {base} {
    set result {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base || [string match "$base\\\[*\\\]" $name]} {
            lappend result [list $name $bterm]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $result] {lindex $entry 1}]
}

proc short_list {items {count 4}} {
    if {[llength $items] <= $count} {
        return [join $items "; "]
    }
    return "[join [lrange $items 0 [expr {$count - 1}]] {; }]; and [expr {[llength $items] - $count}] more"
}

proc max_of {values} {
    set result 0.0
    foreach value $values {
        set result [expr {max($result, $value)}]
    }
    return $result
}

# Wire length on each layer of a net, counting segments and leaving out vias
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set lengths {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    return $lengths
}

# Check that the nets of a bus have wires only on the given layers
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set layer_checks 0

proc check_layers {label nets allowed} {
    global routed_nets layer_checks
    if {$routed_nets == 0} {
        return
    }
    incr layer_checks
    set totals {}
    set unrouted {}
    set outside {}
    foreach net [lsort -unique $nets] {
        set lengths [wire_layers $net]
        if {$lengths eq "" && [llength [net_loads $net]] > 0} {
            lappend unrouted [$net getName]
            continue
        }
        dict for {layer length} $lengths {
            dict incr totals $layer $length
            if {$layer ni $allowed} {
                dict lappend outside $layer [$net getName]
            }
        }
    }
    set used {}
    foreach layer [lsort [dict keys $totals]] {
        lappend used [format "%s %.0f um" $layer [microns [dict get $totals $layer]]]
    }
    set faults {}
    dict for {layer names} $outside {
        lappend faults "$layer on [llength $names] nets ([short_list [lsort -unique $names] 2])"
    }
    if {[llength $unrouted] > 0} {
        lappend faults "[llength $unrouted] nets without wires ([short_list $unrouted 2])"
    }
    verdict [expr {[llength $faults] == 0}] \
        "$label wires use only $allowed ([join $used {, }]) [join $faults {, }]"
}

# Lane partition
if {$block_name eq "duc_lane"} {

    # Widths and edges of the lane ports
    puts "lane ports"
    foreach {bus bases} $lane_ports {
        set bits {}
        foreach base $bases {
            set ports [port_bits $base]
            if {[llength $ports] == 0} {
                abort "the lane has no port $base"
            }
            dict set bits $base [llength $ports]
        }
        set width [dict get $plan $bus width]
        switch $bus {
            window {
                set found [expr {[dict get $bits win_in] + [dict get $bits win_valid]}]
            }
            exchange {
                verdict [expr {[lsort -unique [dict values $bits]] eq [list [expr {3 * [dict get $plan $bus width]}]]}] \
                    "exchange is [dict get $plan $bus width] bits a slot ([join [dict values $bits] /] on $bases)"
                continue
            }
            ring {
                set found [expr {[dict get $bits ring_in_data] + [dict get $bits ring_in_frame]}]
                set found_out [expr {[dict get $bits ring_out_data] + [dict get $bits ring_out_frame]}]
                verdict [expr {$found == $width && $found_out == $width}] "ring is $width bits in and out ($found, $found_out)"
                continue
            }
            default {
                set found [dict get $bits [lindex $bases 0]]
            }
        }
        verdict [expr {$found == $width}] "$bus has the width $width ($found on $bases)"
    }

    set wrong {}
    set counted 0
    foreach {bus bases} $lane_ports {
        set edge [dict get $plan $bus edge]
        foreach base $bases {
            if {$bus eq "exchange"} {
                set wanted [expr {[string match xchg_w_* $base] ? "west" : "east"}]
            } elseif {[string match north* $edge]} {
                set wanted north
            } elseif {[string match south* $edge]} {
                set wanted south
            } else {
                abort "the bus plan routes $bus by $edge, which the check cannot place on a lane edge"
            }
            foreach bterm [port_bits $base] {
                incr counted
                if {[pin_side $bterm] ne $wanted} {
                    lappend wrong "[$bterm getName] on [pin_side $bterm], wanted $wanted"
                }
            }
        }
    }
    verdict [expr {[llength $wrong] == 0}] \
        "window and IF pins on the north edge, lane_ctl, resets and ring on the south edge, exchange west and east ($counted pins) [short_list $wrong]"

    # Exchange pin heights
    puts "exchange feedthroughs"
    set apart {}
    for {set index 0} {$index < 48} {incr index} {
        foreach {west east} {xchg_w_in xchg_e_out xchg_w_out xchg_e_in} {
            set west_y [lindex [bterm_point [$block findBTerm "$west\[$index\]"]] 1]
            set east_y [lindex [bterm_point [$block findBTerm "$east\[$index\]"]] 1]
            if {$west_y != $east_y} {
                lappend apart [format "%s\[%d\] at %.2f and %s\[%d\] at %.2f um" $west $index [microns $west_y] \
                    $east $index [microns $east_y]]
            }
        }
    }
    verdict [expr {[llength $apart] == 0}] "the exchange pins of each slot stand at one height on the west and east edges [short_list $apart 3]"

    # Feedthrough slots: xchg_w_in slot s leaves as xchg_e_out slot s+1, and the other way round
    set jog [expr {2 * $pin_pitch}]
    set broken {}
    set shared {}
    set inverted {}
    set jogs {}
    set spans {}
    set port_reach {}
    set feedthrough_nets {}
    set ports_buffered 0
    foreach {input output} {xchg_w_in xchg_e_out xchg_e_in xchg_w_out} {
        for {set index 0} {$index < 32} {incr index} {
            set source [$block findBTerm "$input\[$index\]"]
            set sink [$block findBTerm "$output\[[expr {$index + 16}]\]"]
            set sink_net [$sink getNet]
            set text "[$source getName] to [$sink getName]"
            set path [trace_port $sink {}]
            set repeaters [dict get $path repeaters]
            if {[llength [dict get $path stations]] > 0} {
                lappend broken "$text: register [inst_text [lindex [dict get $path stations] 0]]"
                continue
            }
            if {[dict get $path end] ne "port" || [dict get $path end_object] ne $source} {
                lappend broken "$text: reaches [dict get $path end_text]"
                continue
            }
            if {[dict get $path inverters] % 2} {
                lappend inverted $text
            }
            lappend feedthrough_nets {*}[dict get $path nets]

            # one repeater of its own at each port
            set input_loads [net_loads [$source getNet]]
            set first [lindex $repeaters 0]
            set last [lindex $repeaters end]
            if {[llength $repeaters] >= 2 && [llength $input_loads] == 1 && [[lindex $input_loads 0] getInst] eq $last \
                && [llength [net_loads $sink_net]] == 0} {
                incr ports_buffered
                lappend port_reach [distance [bterm_point $source] [iterm_point [lindex [signal_inputs $last] 0]]]
                lappend port_reach [distance [bterm_point $sink] [iterm_point [signal_output $first]]]
            } else {
                lappend shared [string trim "$text through [llength $repeaters] repeaters [join [lmap inst $repeaters {inst_text $inst}] {, }]"]
            }
            lappend spans [list [max_of [dict get $path spans]] $text]
            set rise [microns [expr {[lindex [bterm_point $sink] 1] - [lindex [bterm_point $source] 1]}]]
            if {abs(abs($rise) - $jog) > 0.005} {
                lappend jogs [format "%s moves %.2f um" $text $rise]
            }
        }
    }
    verdict [expr {[llength $broken] == 0}] "every feedthrough slot is a wire of repeaters with no register or logic (64 slots) [short_list $broken 3]"
    verdict [expr {[llength $inverted] == 0}] "every feedthrough keeps its polarity [short_list $inverted 3]"
    verdict [expr {[llength $jogs] == 0}] \
        "the west and east pins of every feedthrough stand two pin pitches apart ([format %.2f $jog] um) [short_list $jogs 3]"
    set longest [lindex [lsort -real -index 0 $spans] end]
    puts [format "  longest span between repeaters %.0f um (%s)" [lindex $longest 0] [lindex $longest 1]]
    if {[dict get $plan exchange repeaters] eq "at ports"} {
        verdict [expr {[llength $shared] == 0}] \
            [format "every feedthrough has a repeater of its own at each port (%d of 64, farthest %.0f um from its pin) %s" \
            $ports_buffered [max_of $port_reach] [short_list $shared 2]]
    } else {
        abort "the bus plan gives the exchange repeaters as [dict get $plan exchange repeaters], which the check does not know"
    }

    # Own sample on slot 0 from a register, through repeaters only
    set faults {}
    foreach output {xchg_w_out xchg_e_out} {
        for {set index 0} {$index < 16} {incr index} {
            set path [trace_port [$block findBTerm "$output\[$index\]"] "*"]
            if {[dict get $path end] ne "register"} {
                lappend faults "$output\[$index\] from [dict get $path end_text]"
            }
        }
    }
    verdict [expr {[llength $faults] == 0}] "exchange slot 0 leaves from a register through repeaters only [short_list $faults 3]"

    # Window bits end at the lane input register
    puts "window"
    set faults {}
    set used_registers {}
    foreach bterm [port_bits win_in] {
        set cone [fanout_cone [$bterm getNet]]
        set registers [dict get $cone registers]
        set names [lmap load $registers {base_name [[$load getInst] getName]}]
        if {[llength $registers] != 1 || [lindex $names 0] ni $lane_input_register} {
            lappend faults "[$bterm getName] reaches [llength $registers] registers ([short_list [lmap load $registers {plain [[$load getInst] getName]}] 2])"
        } else {
            lappend used_registers [[lindex $registers 0] getInst]
        }
    }
    verdict [expr {[llength $faults] == 0}] \
        "every window data bit reaches exactly one register, the lane input register [short_list $faults 3]"
    verdict [expr {[llength [lsort -unique $used_registers]] == [llength [port_bits win_in]]}] \
        "the window data bits reach [llength [lsort -unique $used_registers]] distinct input register bits of [llength [port_bits win_in]]"
    set cone [fanout_cone [[$block findBTerm win_valid] getNet]]
    set others {}
    foreach load [dict get $cone registers] {
        if {[base_name [[$load getInst] getName]] ni $lane_input_register} {
            lappend others [plain [[$load getInst] getName]]
        }
    }
    verdict [expr {[llength $others] == 0 && [llength [dict get $cone registers]] > 0}] \
        "win_valid reaches only the lane input register ([llength [dict get $cone registers]] bits) [short_list $others 3]"

    # lane_ctl bits end at their input register
    puts "lane_ctl"
    set faults {}
    foreach bterm [port_bits lane_ctl] {
        set registers [dict get [fanout_cone [$bterm getNet]] registers]
        set names [lmap load $registers {base_name [[$load getInst] getName]}]
        if {[llength $registers] != 1 || [lindex $names 0] ni $lane_ctl_register} {
            lappend faults "[$bterm getName] reaches [llength $registers] registers ([short_list $names 2])"
        }
    }
    verdict [expr {[llength $faults] == 0}] "every lane_ctl bit reaches exactly one register, its input register [short_list $faults 3]"

    # IF sample leaves from a register
    puts "IF out"
    set faults {}
    foreach bterm [port_bits ifout] {
        set path [trace_port $bterm "*"]
        if {[dict get $path end] ne "register"} {
            lappend faults "[$bterm getName] from [dict get $path end_text]"
        }
    }
    verdict [expr {[llength $faults] == 0}] "every ifout bit leaves from a register through repeaters only [short_list $faults 3]"

    # Each reset takes one register stage in the lane
    puts "resets"
    foreach {port stage} $lane_reset_stage {
        set cone [fanout_cone [[$block findBTerm $port] getNet] 0]
        set names [lmap load [dict get $cone registers] {base_name [[$load getInst] getName]}]
        verdict [expr {$names eq [list $stage]}] \
            "$port reaches one register through repeaters, its lane stage ([short_list $names 3])"
    }

    # Ring node adds one register
    puts "ring"
    set faults {}
    foreach {input output} {ring_in_data ring_out_data ring_in_frame ring_out_frame} {
        foreach bterm [port_bits $input] {
            set name [string map [list $input $output] [$bterm getName]]
            set path [trace_port [$block findBTerm $name] "*"]
            if {[dict get $path end] ne "register"} {
                lappend faults "$name is not driven by a register ([dict get $path end_text])"
                continue
            }
            set inst [[dict get $path end_object] getInst]
            set reached 0
            foreach load [dict get [fanout_cone [$bterm getNet]] registers] {
                if {[$load getInst] eq $inst} {
                    set reached 1
                }
            }
            if {!$reached} {
                lappend faults "[$bterm getName] does not reach the register of $name in one stage"
            }
        }
    }
    verdict [expr {[llength $faults] == 0}] "each ring bit passes exactly one register from ring_in to ring_out [short_list $faults 3]"

    # Routing layers
    if {$routed_nets > 0} {
        puts "layers ($routed_nets routed signal nets)"
        check_layers "exchange feedthrough" $feedthrough_nets $exchange_layers
        foreach {bus bases} $lane_ports {
            set nets {}
            foreach base $bases {
                foreach bterm [port_bits $base] {
                    lappend nets [$bterm getNet]
                }
            }
            check_layers "$bus port" $nets $block_layers(duc_lane)
        }
        puts "  note: the channel layers of the plan ([dict get $plan window layers]) apply at the top, and the lane's port nets are held to the lane's layers"
    }
}

# Top level
if {$block_name eq "moira_duc"} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "duc_lane"} {
            lappend lanes [list [[$inst getBBox] xMin] $inst]
        }
    }
    set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
    if {[llength $lanes] != 4} {
        abort "found [llength $lanes] lane instances, wanted 4"
    }
    set row_west [[[lindex $lanes 0] getBBox] xMin]
    set row_east [[[lindex $lanes 3] getBBox] xMax]
    set row_south [[[lindex $lanes 0] getBBox] yMin]
    set row_north [[[lindex $lanes 0] getBBox] yMax]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $segment_bank} {
            lappend banks $inst
        }
    }
    if {[llength $banks] == 0} {
        abort "no segment bank $segment_bank found"
    }
    set array_west [lindex [lsort -integer [lmap bank $banks {[$bank getBBox] xMin}]] 0]
    set array_east [lindex [lsort -integer [lmap bank $banks {[$bank getBBox] xMax}]] end]
    puts [format "segment array from x %.0f to %.0f um, lanes from x %.0f to %.0f um and y %.0f to %.0f um" \
        [microns $array_west] [microns $array_east] [microns $row_west] [microns $row_east] \
        [microns $row_south] [microns $row_north]]

    proc region {inst} {
        global row_west row_east row_south row_north
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $row_west} {
            return west
        }
        if {$x > $row_east} {
            return east
        }
        if {$y >= $row_north} {
            return north
        }
        if {$y <= $row_south} {
            return south
        }
        return between
    }

    proc lane_pins {lane base} {
        set result {}
        foreach iterm [$lane getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name eq $base || [string match "$base\\\[*\\\]" $name]} {
                lappend result [list $name $iterm]
            }
        }
        return [lmap entry [lsort -dictionary -index 0 $result] {lindex $entry 1}]
    }

    proc pin_name {iterm} {
        return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }

    # Check the bits of one bus from one lane for stations, repeater spacing and channel
    proc check_paths {label paths spacing route} {
        set faults {}
        set spans {}
        set off_side {}
        set repeaters 0
        set side [lindex $route 0]
        foreach {text path} $paths {
            set stations [dict get $path stations]
            if {[llength $stations] > 0} {
                lappend faults "$text passes [llength $stations] registers ([inst_text [lindex $stations 0]])"
            }
            lappend spans [list [max_of [dict get $path spans]] $text]
            incr repeaters [llength [dict get $path repeaters]]
            foreach inst [dict get $path repeaters] {
                set where [region $inst]
                if {$where eq "between" || $where in {north south} && $where ne $side} {
                    lappend off_side "[inst_text $inst] of $text"
                }
            }
        }
        verdict [expr {[llength $faults] == 0}] \
            "$label: no register station at the top ([expr {[llength $paths] / 2}] bits) [short_list $faults 2]"
        set longest [lindex [lsort -real -index 0 $spans] end]
        verdict [expr {[lindex $longest 0] <= $spacing}] \
            [format "%s: repeaters at most %.0f um apart (%d repeaters, longest span %.0f um on %s)" $label $spacing \
            $repeaters [lindex $longest 0] [lindex $longest 1]]
        verdict [expr {[llength $off_side] == 0}] "$label: every repeater in the $side channel or beside the row [short_list $off_side 2]"
    }

    proc path_nets {paths} {
        set nets {}
        foreach {text path} $paths {
            lappend nets {*}[dict get $path nets]
        }
        return $nets
    }

    proc expect_plan {bus field value} {
        global plan
        if {[dict get $plan $bus $field] ne $value} {
            abort "the bus plan gives $bus the $field '[dict get $plan $bus $field]', which the check does not know"
        }
    }

    proc plan_spacing {bus} {
        global plan
        if {[dict get $plan $bus spacing] eq ""} {
            abort "the bus plan gives $bus the repeaters '[dict get $plan $bus repeaters]', which the check does not know"
        }
        return [dict get $plan $bus spacing]
    }

    set bus_nets {}

    # Window buses from the launch register
    puts "window"
    expect_plan window stations receiver
    set window [dict get $plan window]
    foreach lane $lanes {
        set label "window, [$lane getName]"
        set paths {}
        foreach base {win_in win_valid} {
            foreach pin [lane_pins $lane $base] {
                lappend paths [pin_name $pin] [trace_pin $pin $top_launch_register]
            }
        }
        set sources [path_sources $paths]
        verdict [expr {[llength $paths] / 2 == [dict get $window width] && [all_known $sources $top_launch_register]}] \
            "$label: [expr {[llength $paths] / 2}] of [dict get $window width] bits start at the launch register ([short_list $sources 3])"
        check_paths $label $paths [plan_spacing window] [dict get $window edge]
        dict lappend bus_nets window {*}[path_nets $paths]

        # the spacing and budgets of the plan count from the gather column
        set away {}
        foreach {text path} $paths {
            if {[dict get $path end] eq "register"} {
                set box [[[dict get $path end_object] getInst] getBBox]
                if {[$box xMin] < $array_east || [$box xMax] > $row_west} {
                    lappend away "[inst_text [[dict get $path end_object] getInst]]"
                }
            }
        }
        verdict [expr {[llength $away] == 0}] [format "%s: launch register in the gather column from x %.0f to %.0f um (%d bits outside) %s" \
            $label [microns $array_east] [microns $row_west] [llength $away] [short_list $away 2]]
    }

    # DAC port from the retiming register
    puts "DAC port"
    expect_plan dac_port stations none
    expect_plan dac_port repeaters port
    set dac_registers {}
    set dac_spans {}
    set faults {}
    set bits 0
    foreach base {dac_data dac_frame} {
        foreach bterm [port_bits $base] {
            incr bits
            if {[pin_side $bterm] ne "east"} {
                lappend faults "[$bterm getName] on the [pin_side $bterm] edge"
            }
            set path [trace_port $bterm $top_dac_register]
            if {[llength [dict get $path repeaters]] == 0} {
                lappend faults "[$bterm getName] has no port repeater"
            }
            if {[dict get $path end] ne "register" || [llength [dict get $path stations]] > 0} {
                lappend faults "[$bterm getName] comes from [dict get $path end_text] after [llength [dict get $path stations]] registers"
                continue
            }
            dict set dac_registers [$bterm getName] [[dict get $path end_object] getInst]
            dict lappend bus_nets dac_port {*}[dict get $path nets]
            lappend dac_spans [list [max_of [dict get $path spans]] [$bterm getName]]
        }
    }
    if {[llength $dac_spans] > 0} {
        set longest [lindex [lsort -real -index 0 $dac_spans] end]
        puts [format "  longest span from the DAC register to its pin %.0f um (%s)" {*}$longest]
    }
    verdict [expr {$bits == [dict get $plan dac_port width]}] "DAC port is [dict get $plan dac_port width] bits ($bits)"
    verdict [expr {[llength $faults] == 0}] \
        "every DAC pin is on the east edge and driven by the DAC register through its port repeater only [short_list $faults 3]"
    set misplaced {}
    dict for {name inst} $dac_registers {
        if {[[$inst getBBox] xMin] < $row_east} {
            lappend misplaced "[inst_text $inst] for $name"
        }
    }
    verdict [expr {[llength $misplaced] == 0 && [dict size $dac_registers] > 0}] \
        [format "the DAC retiming register lies at the east edge, east of the lanes at x %.0f um (%d bits) %s" \
        [microns $row_east] [dict size $dac_registers] [short_list $misplaced 3]]

    # IF buses into the DAC register
    puts "IF out"
    expect_plan if_out stations receiver
    set if_bus [dict get $plan if_out]
    foreach lane $lanes {
        set label "IF out, [$lane getName]"
        set paths {}
        set faults {}
        regexp {([0-9]+)$} [$lane getName] -> lane_index
        foreach pin [lane_pins $lane ifout] {
            regexp {\[([0-9]+)\]} [[$pin getMTerm] getName] -> bit
            set name "dac_data\[[expr {16 * $lane_index + $bit}]\]"
            if {![dict exists $dac_registers $name]} {
                lappend faults "no DAC register bit for $name"
                continue
            }
            set path [trace_pin [[dict get $dac_registers $name] findITerm D] {}]
            if {[dict get $path end] ne "macro" || [dict get $path end_object] ne $pin} {
                lappend faults "the register of $name takes [dict get $path end_text]"
            }
            lappend paths [pin_name $pin] $path
        }
        verdict [expr {[llength $faults] == 0 && [llength $paths] / 2 == [dict get $if_bus width]}] \
            "$label: [expr {[llength $paths] / 2}] of [dict get $if_bus width] bits end at their own DAC register bit [short_list $faults 2]"
        check_paths $label $paths [plan_spacing if_out] [dict get $if_bus edge]
        dict lappend bus_nets if_out {*}[path_nets $paths]
    }

    # lane_ctl broadcast
    puts "lane_ctl"
    expect_plan lane_ctl stations receiver
    set control [dict get $plan lane_ctl]
    foreach lane $lanes {
        set label "lane_ctl, [$lane getName]"
        set paths {}
        foreach pin [lane_pins $lane lane_ctl] {
            lappend paths [pin_name $pin] [trace_pin $pin $top_lane_ctl_register]
        }
        set sources [path_sources $paths]
        verdict [expr {[llength $paths] / 2 == [dict get $control width] && [all_known $sources $top_lane_ctl_register]}] \
            "$label: [expr {[llength $paths] / 2}] of [dict get $control width] bits start at the top's lane_ctl register ([short_list $sources 3])"
        check_paths $label $paths [plan_spacing lane_ctl] [dict get $control edge]
        dict lappend bus_nets lane_ctl {*}[path_nets $paths]
    }

    # Resets from the top synchronizers, whose test-mode bypass drives the lanes
    puts "resets"
    foreach {port synchronizer} $top_reset_sync {
        expect_plan $port stations "one a lane"
        set reset [dict get $plan $port]
        foreach lane $lanes {
            set label "$port, [$lane getName]"
            set path [trace_pin [lindex [lane_pins $lane $port] 0] [list $synchronizer]]
            set sources {}
            if {[dict get $path end] eq "register"} {
                lappend sources [base_name [[[dict get $path end_object] getInst] getName]]
            } elseif {[dict get $path end] eq "logic"} {
                foreach input [signal_inputs [[dict get $path end_object] getInst]] {
                    set behind [trace_pin $input [list $synchronizer]]
                    if {[dict get $behind end] eq "register"} {
                        lappend sources [base_name [[[dict get $behind end_object] getInst] getName]]
                        dict set path stations [concat [dict get $path stations] [dict get $behind stations]]
                    }
                }
            }
            verdict [expr {$sources eq [list $synchronizer]}] "$label comes from the top synchronizer ([short_list $sources 2])"
            check_paths $label [list [pin_name [lindex [lane_pins $lane $port] 0]] $path] [plan_spacing $port] [dict get $reset edge]
            dict lappend bus_nets $port {*}[dict get $path nets]
        }
    }

    # Exchange and ring between neighbours
    puts "exchange and ring"
    set faults {}
    set crossings 0
    set bent {}
    for {set index 0} {$index < 3} {incr index} {
        set west [lindex $lanes $index]
        set east [lindex $lanes [expr {$index + 1}]]
        foreach {from to sender receiver} [list xchg_e_out xchg_w_in $west $east xchg_w_out xchg_e_in $east $west \
            ring_out_data ring_in_data $west $east ring_out_frame ring_in_frame $west $east] {
            foreach pin [lane_pins $receiver $to] {
                set name [string map [list $to $from] [[$pin getMTerm] getName]]
                set path [trace_pin $pin {}]
                incr crossings
                if {[dict get $path end] ne "macro" || [[dict get $path end_object] getInst] ne $sender \
                    || [[[dict get $path end_object] getMTerm] getName] ne $name || [llength [dict get $path stations]] > 0} {
                    lappend faults "[pin_name $pin] takes [dict get $path end_text] after [llength [dict get $path stations]] registers"
                    continue
                }
                dict lappend bus_nets [expr {[string match xchg* $from] ? "exchange" : "ring"}] {*}[dict get $path nets]
                if {[string match xchg* $from] && [lindex [iterm_point $pin] 1] != [lindex [iterm_point [dict get $path end_object]] 1]} {
                    lappend bent "[$sender getName]/$name"
                }
            }
        }
    }
    verdict [expr {[llength $faults] == 0}] \
        "exchange and ring join neighbouring lanes through repeaters only, with no register at the top ($crossings bits) [short_list $faults 3]"
    verdict [expr {[llength $bent] == 0}] "the exchange pins of neighbouring lanes face each other at one height [short_list $bent 3]"
    set faults {}
    foreach pin [concat [lane_pins [lindex $lanes 0] ring_in_data] [lane_pins [lindex $lanes 0] ring_in_frame]] {
        set path [trace_pin $pin "*"]
        if {[dict get $path end] ne "register"} {
            lappend faults "[pin_name $pin] takes [dict get $path end_text]"
        }
        dict lappend bus_nets ring {*}[dict get $path nets]
    }
    foreach pin [concat [lane_pins [lindex $lanes 3] ring_out_data] [lane_pins [lindex $lanes 3] ring_out_frame]] {
        set cone [fanout_cone [$pin getNet]]
        if {[llength [dict get $cone registers]] == 0 || [llength [dict get $cone ports]] > 0} {
            lappend faults "[pin_name $pin] reaches [llength [dict get $cone registers]] registers and [llength [dict get $cone ports]] ports"
        }
    }
    verdict [expr {[llength $faults] == 0}] \
        "the ring enters [[lindex $lanes 0] getName] from the top's node register and leaves [[lindex $lanes 3] getName] into a register [short_list $faults 3]"
    set faults {}
    foreach {lane base} [list [lindex $lanes 0] xchg_w_in [lindex $lanes 3] xchg_e_in] {
        foreach pin [lane_pins $lane $base] {
            set path [trace_pin $pin {}]
            if {[dict get $path end] ne "logic" || ![string match sg13g2_tielo* [[[[dict get $path end_object] getInst] getMaster] getName]]} {
                lappend faults "[pin_name $pin] takes [dict get $path end_text]"
            }
        }
    }
    verdict [expr {[llength $faults] == 0}] "the exchange inputs that no lane drives are tied to zero [short_list $faults 3]"

    # Segment capture registers at the bank pins
    puts "segment read"
    expect_plan segment_read stations "at pins"
    expect_plan segment_read repeaters none
    if {![regexp {^([0-9]+)x([0-9]+)$} [dict get $plan segment_read width] -> bank_count bank_width]} {
        abort "the bus plan gives the segment read width as [dict get $plan segment_read width]"
    }
    verdict [expr {[llength $banks] == $bank_count}] "segment read has $bank_count banks ([llength $banks])"
    set core [$block getCoreArea]
    set faults {}
    set outside {}
    set captured 0
    foreach bank $banks {
        set box [$bank getBBox]
        set outputs {}
        foreach iterm [$bank getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend outputs $iterm
            }
        }
        if {[llength $outputs] != $bank_width} {
            lappend faults "[plain [$bank getName]] has [llength $outputs] read data pins in use"
        }
        if {[llength $outputs] == 0} {
            continue
        }

        # find the channel on the side of the read pins, up to the facing bank or the core edge
        set pins_north [expr {[lindex [iterm_point [lindex $outputs 0]] 1] > ([$box yMin] + [$box yMax]) / 2}]
        set low [expr {$pins_north ? [$box yMax] : [$core yMin]}]
        set high [expr {$pins_north ? [$core yMax] : [$box yMin]}]
        foreach other $banks {
            set other_box [$other getBBox]
            if {$other eq $bank || [$other_box xMin] != [$box xMin]} {
                continue
            }
            if {$pins_north && [$other_box yMin] >= [$box yMax]} {
                set high [expr {min($high, [$other_box yMin])}]
            }
            if {!$pins_north && [$other_box yMax] <= [$box yMin]} {
                set low [expr {max($low, [$other_box yMax])}]
            }
        }
        foreach output $outputs {
            set loads [net_loads [$output getNet]]
            set cone [fanout_cone [$output getNet] 0]
            set registers [dict get $cone registers]
            dict lappend bus_nets segment_read [$output getNet]
            if {[llength $loads] != 1 || ![is_register [[lindex $loads 0] getInst]]} {
                lappend faults "[pin_name $output] drives [short_list [lmap load $loads {inst_text [$load getInst]}] 2]"
            } else {
                incr captured
            }
            if {[llength $registers] != 1 || [llength [dict get $cone logic]] > 0} {
                continue
            }
            set register [[lindex $registers 0] getInst]
            set register_box [$register getBBox]
            if {[$register_box xMin] < $array_west || [$register_box xMax] > $array_east \
                || [$register_box yMin] < $low || [$register_box yMax] > $high} {
                lappend outside [format "%s for %s, whose channel runs from y %.0f to %.0f um" [inst_text $register] \
                    [plain [$bank getName]] [microns $low] [microns $high]]
            }
        }
    }
    verdict [expr {[llength $faults] == 0}] \
        "every read data pin drives one capture register and no repeater ($captured of [expr {$bank_count * $bank_width}]) [short_list $faults 3]"
    verdict [expr {[llength $outside] == 0 && $captured > 0}] \
        "every capture register lies in its bank's pin channel ([llength $outside] outside) [short_list $outside 3]"

    # Routing layers
    if {$routed_nets > 0} {
        puts "layers ($routed_nets routed signal nets)"
        set every {}
        foreach bus {window if_out lane_ctl core_rst_n ring_rst_n exchange ring dac_port segment_read} {
            set allowed [dict get $plan $bus layers]
            if {[llength $allowed] == 0} {
                set allowed $block_layers(moira_duc)
            }
            if {[dict exists $bus_nets $bus]} {
                check_layers $bus [dict get $bus_nets $bus] $allowed
                lappend every {*}[dict get $bus_nets $bus]
            }
        }
        check_layers "every bus" $every $block_layers(moira_duc)
    }
}

# Layer check
if {$routed_nets == 0} {
    if {$routed_required} {
        verdict 0 "the database has no detailed routing, and BUSPLAN_ROUTED=1 demands the layer check"
    } else {
        not_checked "routing layers, because the database has no detailed routing"
    }
} elseif {$layer_checks == 0} {
    verdict 0 "no bus net was found for the layer check"
}

# Plan statements that a database cannot show
not_checked "the Cycles column and the latency count, which the latency testbench covers"
not_checked "the partition port budgets, which the timing constraints and reports cover"
not_checked "the spacing derivation (layer r and c, buffer delay, slew), which the routed timing covers"
not_checked "how near its port a repeater stands, because the plan gives no distance"
if {$block_name eq "duc_lane"} {
    not_checked "the spacing along the top's channels, and the top side of every bus, in the lane database"
} else {
    not_checked "the inside of the lanes, which the lane database covers"
    not_checked "whether buses beside the SRAM array run on Metal5 alone, because the plan names no nets for it"
}

puts "bus plan check: $checks checks, $failures failed"
if {$failures > 0 || $checks < 8} {
    puts "BUS PLAN CHECK FAIL"
    exit 1
}
puts "BUS PLAN CHECK PASS"
