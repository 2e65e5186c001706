# Top clock tree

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
