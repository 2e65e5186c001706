# Repair stage on the routed database
#
# A block with a post_route.tcl repairs slew, capacitance, setup and hold on the extracted wires of
# its routed database, with the slow and fast corners' capacitance scaled from the nominal
# extraction. Before the resizer runs, the nets near their slew or capacitance limit get stronger
# drivers, the clock pins over the slew target get a leaf buffer, and the flip-flops that start
# failing setup paths over a wide net get an output buffer, since the resizer cannot buffer a net
# whose parasitics come from extraction. The stage runs in rounds (four at the top, see the
# Makefile), each in a session of its own that reads the previous round's database (REPAIR_FROM)
# and writes its own (REPAIR_TO), since the repair sees the old wires of the nets that it changes.
# The changed cells and nets alone are placed and routed again (flow/common/eco_route.tcl). Other
# blocks pass their routed database through unchanged.
source flow/common/load.tcl
source flow/common/image.tcl
source flow/scripts/antenna.tcl
source flow/common/eco_route.tcl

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

# Capacitance of each corner against the nominal extraction rules. The kit's rules give nominal
# wires only; the slow corner takes their capacitance 12% higher and the fast corner 12% lower, the
# corners on which the design is signed off.
set corner_cap_scale {slow 1.12 fast 0.88}

# Copy a SPEF file with its capacitance unit scaled by a factor
proc scale_spef {in out factor} {
    set src [open $in r]
    set dst [open $out w]
    set found 0
    for {set line 0} {$line < 40 && [gets $src text] >= 0} {incr line} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)$} $text -> unit name]} {
            set text "*C_UNIT [expr {$unit * $factor}] $name"
            set found 1
        }
        puts $dst $text
        if {$found} {
            break
        }
    }
    if {!$found} {
        error "scale_spef: no *C_UNIT line in the header of $in"
    }
    fcopy $src $dst
    close $src
    close $dst
}

# Extract the routed database in a session of its own and read the result at both corners
proc read_routed_parasitics {db spef} {
    global thread_count corner_cap_scale
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -exit -threads $thread_count flow/common/extract.tcl >@ stdout 2>@ stderr
    dict for {corner factor} $corner_cap_scale {
        scale_spef $spef $spef.$corner $factor
        read_spef -corner $corner $spef.$corner
        file delete $spef.$corner
    }
}

# The pins that report_check_types lists within a margin of their slew or capacitance limit, as
# {kind pin} pairs. Every line of the report must parse.
proc electrical_pins {report margin} {
    report_check_types -max_slew -max_capacitance -max_count 10000 > $report
    set file [open $report r]
    set text [read $file]
    close $file
    set pins {}
    set sections 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
            continue
        }
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
            incr sections
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
            error "electrical_pins: line not understood in $report: $line"
        }
        if {$slack < $limit * $margin / 100.0} {
            lappend pins [list $kind $pin]
        }
    }
    if {$sections != 2} {
        error "electrical_pins: $report has $sections of the 2 sections"
    }
    return $pins
}

# The database instance, net and driver of a pin named as STA reports it
proc pin_net {name} {
    set block [ord::get_db_block]
    set cut [string last / $name]
    if {$cut < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "pin_net: no connected port $name"
        }
        return [$bterm getNet]
    }
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
        error "pin_net: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin_net: no connected pin $name"
    }
    return [$iterm getNet]
}

# The point halfway along a net's global route between two points, with the route's length, or an
# empty list. A breadth-first search over the net's guide boxes, where boxes that touch on any layer
# are neighbours, gives the chain of boxes between the points, and the path through the chain is
# measured from end to end.
proc route_midpoint {net from to} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -unique $boxes]
    set count [llength $boxes]
    set start -1
    set goal -1
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        foreach end {from to} {
            lassign [set $end] x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                if {$end eq "from" && $start < 0} {
                    set start $i
                }
                if {$end eq "to" && $goal < 0} {
                    set goal $i
                }
            }
        }
    }
    if {$start < 0 || $goal < 0} {
        return {}
    }
    set previous [dict create $start -1]
    set queue [list $start]
    while {[llength $queue] && ![dict exists $previous $goal]} {
        set queue [lassign $queue current]
        lassign [lindex $boxes $current] a0 b0 a1 b1
        for {set i 0} {$i < $count} {incr i} {
            if {[dict exists $previous $i]} {
                continue
            }
            lassign [lindex $boxes $i] x0 y0 x1 y1
            if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
                dict set previous $i $current
                lappend queue $i
            }
        }
    }
    if {![dict exists $previous $goal]} {
        return {}
    }
    # Walk back from the goal, stepping to the nearest point of each box on the way
    set points [list $to]
    for {set i $goal} {$i >= 0} {set i [dict get $previous $i]} {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        lassign [lindex $points end] x y
        lappend points [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
    }
    lappend points $from
    set total 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set left [expr {$total / 2.0}]
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$step >= $left} {
            set part [expr {$step > 0 ? $left / $step : 0.0}]
            return [list [expr {round($x0 + ($x1 - $x0) * $part)}] [expr {round($y0 + ($y1 - $y0) * $part)}] $total]
        }
        set left [expr {$left - $step}]
    }
    return [concat $from $total]
}

# A 16x buffer halfway along the global route of a net, driving the loads more than 50 um from the
# driver, if the route is at least min_length um long. The long misses of run I were nets of 4.1 to
# 4.4 mm that leave the south of the banks for the gather column and come back north. Returns the
# count.
proc buffer_route_midpoint {net driver min_length} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    set far ""
    set farthest 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > 50 * $dbu} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        if {$distance > $farthest} {
            set farthest $distance
            set far [list $x $y]
        }
    }
    set middle [expr {$far eq "" ? {} : [route_midpoint $net [list $dx $dy] $far]}]
    if {$middle eq "" || ![llength $loads]} {
        puts "repair: net [$net getName] gets no buffer along its route, with no route midpoint or far load"
        return 0
    }
    lassign $middle x y length
    if {$length < $min_length * $dbu} {
        return 0
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_midpoint
    puts [format "repair: buffer at (%.1f, %.1f) um, halfway along the %.0f um route of net %s" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($length) / $dbu}] [$net getName]]
    return 1
}

# Stronger drivers for long routed nets. repair_design has no wire geometry for a net whose
# parasitics come from extraction, so it leaves such nets as they are (run H kept 29 slew and 31
# capacitance misses at the slow corner through two rounds). Each net with a pin within the margin
# of its limit gets a buffer or inverter driver four times the size, at most 16, and any other
# driver (a register, a gate, a macro or a port) gets a 8x buffer beside it. A net whose driver is
# the largest already, or whose route is at least long_route um long, gets a buffer halfway along
# its route. Returns the count.
proc strengthen_drivers {report margin long_route} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach item [electrical_pins $report $margin] {
        set net [pin_net [lindex $item 1]]
        dict set nets [$net getName] $net
    }
    set count 0
    dict for {name net} $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && [regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> kind size]} {
            if {$size < 16} {
                set size [expr {min(16, $size * 4)}]
                replace_cell [get_cells [[$driver getInst] getName]] sg13g2_${kind}_$size
                puts "repair: [[$driver getInst] getName] sized up to sg13g2_${kind}_$size for net $name"
                incr count
                # In run J a 4.4 mm net sized from 4x to 16x in the second round kept its slew miss
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                set buffered [buffer_route_midpoint $net $driver $long_route]
                incr count $buffered
                # The driver keeps half the route: in a trial third round over run K, fanout22781
                # sized from 1x to 4x left 2.776 ns of slew at the buffer halfway along its 3 mm
                if {$buffered && $size < 16} {
                    replace_cell [get_cells [[$driver getInst] getName]] sg13g2_${kind}_16
                    puts "repair: [[$driver getInst] getName] sized up to sg13g2_${kind}_16 for half the route of net $name"
                }
            } else {
                incr count [buffer_route_midpoint $net $driver 0]
            }
            continue
        }
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found x y
        } else {
            set bterm [lindex [$net getBTerms] 0]
            lassign [$bterm getFirstPinLocation] found x y
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_drive
        puts "repair: buffer beside the driver of net $name"
        incr count
    }
    return $count
}

# A buffer beside each flip-flop output that starts a failing setup path and spreads far. The
# resizer cannot buffer a net whose parasitics come from extraction (RSZ-0075), and in run K
# u_segment.recip[5] drove 306 fF straight from its flip-flop. Every failing path to an endpoint
# counts, up to paths_per_endpoint of them: in a trial third round over run K, which took the worst
# path alone, u_segment.recip[7] stayed unbuffered and failed flat timing at -0.259 ns into an
# endpoint that recip[5] also reached. Returns the count.
proc buffer_register_outputs {min_spread paths_per_endpoint} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
                          -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[string match */Q $name]} {
                set net [pin_net $name]
                dict set nets [$net getName] $net
                break
            }
        }
    }
    set count 0
    dict for {name net} $nets {
        set box [$net getTermBBox]
        set spread [expr {([$box dx] + [$box dy]) / double($dbu)}]
        if {$spread < $min_spread} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_output
        puts [format "repair: buffer beside the flip-flop driving net %s, %.0f um between its pins" $name $spread]
        incr count
    }
    return $count
}

# An 8x drive for each buffer that repair_design added on a net whose pins spread over min_spread um.
# It sizes the buffers for nets without wires: in run M, the third and then last round split a net
# of 9 loads with a 1x buffer, whose 130 fF of route took the sign-off run's setup to -0.243 ns.
# Returns the count.
proc strengthen_new_buffers {before_insts min_spread} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name]
            || ![regexp {^sg13g2_buf_(1|2|4)$} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        set spread [expr {([$box dx] + [$box dy]) / double($dbu)}]
        if {$spread < $min_spread} {
            continue
        }
        replace_cell [get_cells $name] sg13g2_buf_8
        puts [format "repair: new buffer %s sized up to sg13g2_buf_8, %.0f um between the pins of its net" $name $spread]
        incr count
    }
    return $count
}

# A leaf buffer for the clock pins over the slew target at the slow corner, placed at their centre.
# The clock tree can leave registers hung on a node with long wires to them (run H: u_ring.core_alive
# and iq_ready on clkbuf_6_14_0_core_clk_regs, 161.72 ps at the typical corner). Returns the count.
proc buffer_slow_clock_pins {target} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= $target} {
            continue
        }
        set name [get_full_name $pin]
        set net [pin_net $name]
        dict lappend groups [$net getName] $name
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {name sinks} $groups {
        set sx 0.0
        set sy 0.0
        set loads {}
        foreach sink $sinks {
            set cut [string last / $sink]
            set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $sink 0 [expr {$cut - 1}]]]]
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend loads [get_pins [$inst getName]/[string range $sink [expr {$cut + 1}] end]]
        }
        set n [llength $sinks]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $loads \
            -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] -buffer_name eco_clock
        puts "repair: leaf buffer on clock net $name for $n pins: $sinks"
    }
    return [dict size $groups]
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

    set strengthened [strengthen_drivers $out/reports/${repair_to}_electrical.rpt $post_route_electrical_margin \
        $post_route_long_route]
    set clock_buffers [buffer_slow_clock_pins $post_route_clock_slew]
    puts "repair: [buffer_register_outputs $post_route_output_spread $post_route_output_paths] flip-flop outputs buffered"
    puts "repair: $strengthened nets with stronger drivers, $clock_buffers clock leaf buffers"

    repair_design -slew_margin $post_route_electrical_margin -cap_margin $post_route_electrical_margin
    puts "repair: [strengthen_new_buffers $before_insts $post_route_output_spread] new buffers sized up for their nets' spread"
    # No buffer removal: the resizer times a joined net without wires until the next extraction,
    # and on a routed net that has been buffered for its length the joined net is long. No
    # buffering either: it cannot buffer a net with extracted parasitics (RSZ-0075), and the three
    # rounds of run M added no buffer there, while run M2's fourth round stopped in it on a net
    # whose global route did not reach all its pins (RSZ-0074).
    repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -setup_margin $post_route_setup_margin
    repair_timing -hold -hold_margin $post_route_hold_margin
    global_connect

    # Place and route the changed cells and nets again
    eco_route_changed $before_insts $before_nets $repair_to repair

    file delete -force $out/$repair_to.spef
}

write_db $out/$repair_to.odb
