# Top clock tree

# Split registers into groups of at most the fanout limit by halving along the longer side
proc split_by_position {insts limit} {
    if {[llength $insts] <= $limit} {
        return [list $insts]
    }
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -command [list compare_location $axis] $insts]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_position [lrange $sorted 0 $half-1] $limit] \
        [split_by_position [lrange $sorted $half end] $limit]]
}

proc compare_location {axis a b} {
    set pa [lindex [$a getLocation] $axis]
    set pb [lindex [$b getLocation] $axis]
    if {$pa != $pb} {
        return [expr {$pa < $pb ? -1 : 1}]
    }
    return [string compare [$a getName] [$b getName]]
}

# Hang the given registers on a subtree of their own, built from the tap cell, whose root is moved
# to the tree node that keeps their mean arrival. Registers that share one subtree see no skew
# between them, and the derates act only below its root.
proc gather_register_clocks {clock registers tap_cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tap_cell]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set corner [lindex [dict keys $means] 0]
    set mean [dict get $means $corner]

    # keep the registers whose leaf buffer is on the plain tree
    set kept {}
    set sum 0.0
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![macro_clock_free $driver]} {
            continue
        }
        set sum [expr {$sum + [clock_pin_arrival [$register getName]/CLK $name $corner]}]
        lappend kept $register
    }
    if {[llength $kept] == 0} {
        error "clock: no register to gather on $clock"
    }
    set wanted [expr {$sum / [llength $kept]}]
    # Nets go by name from here on, since their handles sort differently in every session and the
    # order of removal sets the database order that legalization follows.
    set old_nets [lsort -unique [lmap register $kept {[[$register findITerm CLK] getNet] getName}]]
    set ancestors {}
    set net [$block findNet [lindex $old_nets 0]]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $ancestors] < 60} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set net [[$driver findITerm A] getNet]
        lappend ancestors [$net getName]
    }

    # build the subtree bottom up, one buffer for each group at the middle of its loads
    set level 0
    set loads $kept
    set sink_pin CLK
    while {1} {
        set groups [split_by_position $loads $::clock_max_fanout]
        set buffers {}
        set index 0
        foreach group $groups {
            set buffer_name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set net [odb::dbNet_create $block ${buffer_name}_net]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set iterm [$load findITerm $sink_pin]
                $iterm disconnect
                $iterm connect $net
                lassign [$load getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            incr index
        }
        set loads $buffers
        set sink_pin A
        incr level
        if {[llength $buffers] == 1} {
            break
        }
    }
    set root [lindex $loads 0]

    # remove the buffers left without loads, up the tree
    set nets $old_nets
    while {[llength $nets] > 0} {
        set nets [lassign $nets net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [net_load_count $net] > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set input [[$inst findITerm A] getNet]
            [$inst findITerm A] disconnect
            odb::dbInst_destroy $inst
            if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
                lappend nets [$input getName]
            }
        }
        odb::dbNet_destroy $net
    }

    # measure the subtree's own delay from a temporary tap, then move its root to the node
    # whose arrival keeps the registers' mean
    set parent ""
    foreach net_name $ancestors {
        set parent [$block findNet $net_name]
        if {$parent ne "NULL"} {
            break
        }
    }
    [$root findITerm A] connect $parent
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sum 0.0
    foreach register $kept {
        set sum [expr {$sum + [clock_pin_arrival [$register getName]/CLK $name $corner]}]
    }
    set delay [expr {$sum / [llength $kept] - [clock_pin_arrival [$root getName]/A $name $corner]}]
    puts [format "clock: %d registers gathered under %s in %d levels, %.3f ns below it, mean arrival %.3f ns" \
        [llength $kept] [$root getName] $level [expr {$delay * 1e9}] [expr {$wanted * 1e9}]]
    schedule_macro_clocks $clock [list $root] A [expr {($mean - $wanted + $delay) * 1e9}]
}

# Build the trees within the kit's fanout limit of 8. The tree builder's own obstruction avoidance
# stays off: in run F it moved buffers whose tree points fell on a macro or on the banks' pin-edge
# blockages out to the edge of that obstruction, 123 buffers more than 500 um from the mean of
# their loads, and the holding registers' gated subtrees of banks 2 to 5 hung from the array's
# west and east edges. Legalization after the tree moves each buffer to the nearest free site.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_obstruction_aware

# Move each leaf buffer that the tree left more than 200 um from the middle of its sinks to that
# middle. Tree points that fall on a lane or a bank are legalized to the nearest free site, which
# left leaves of run G up to 1,356 um from their registers, and the ring output registers' clock
# pins at 240 ps of slew. The wire from the parent node grows by as much, at a buffer's input.
relocate_far_leaves 200

# Clock the segment banks 0.8 ns ahead of their registers, which clears the macros' input hold.
# Each pin gets a tap buffer of its own, since a tree node far from a bank gave 0.54 ns of slew at
# its clock pin.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend banks $inst
    }
}
schedule_macro_clocks core_clk $banks A_CLK 0.8 sg13g2_buf_8

# Hang the commit gate on the register tree, 0.6 ns ahead of its registers, which is about the
# delay of the gate and its own subtree
set commit_gate [$block findInst u_ring.u_committed_gate.u_gate]
if {$commit_gate eq "NULL"} {
    error "clock: no commit gate"
}
schedule_macro_clocks core_clk [list $commit_gate] CLK 0.6 sg13g2_buf_8

# Hang each holding-register gate so that its registers launch 0.3 ns after the write data
# registers that they feed have captured. Level with them, the 512 direct paths needed 1,382 hold
# buffers at the fast corner.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_segment.u_ingress.g_hold* [$inst getName]]} {
        lappend gates $inst
    }
}
schedule_gate_clocks core_clk $gates 0.3 sg13g2_buf_8

# Bring the DAC retiming registers to the arrival of the IQ input registers. Port budgets count
# from the mean arrival at the port registers, and the tree's east end reached the DAC registers
# 0.8 ns late.
set dac_registers {}
set input_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match dac_* [$inst getName]]} {
        lappend dac_registers $inst
    } elseif {[string match *u_ingress.pin_data* [$inst getName]]} {
        lappend input_registers $inst
    }
}
schedule_leaf_clocks core_clk $dac_registers $input_registers sg13g2_buf_8

# Hang the resampler's position loop on a subtree of its own. Its registers lay under both halves
# of the tree in run J, so the 31-gate remainder loop saw 0.9 ns of skew and the derates of about
# 3.7 ns of unshared insertion on each side. Sharing one subtree gave 0.43 ns on the loop at the
# placement estimate.
set loop_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_segment\.(u_resampler\.(p_rem|first_sample)|read_word|remainders)} [$inst getName]]
            && [$inst findITerm CLK] ne "NULL"} {
        lappend loop_registers $inst
    }
}
gather_register_clocks core_clk $loop_registers sg13g2_buf_8 clkbuf_resampler
