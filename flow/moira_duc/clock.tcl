# Top clock tree

# Build the trees within the kit's fanout limit of 8
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Clock the segment banks 0.8 ns ahead of their registers, which clears the macros' input hold
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend banks $inst
    }
}
schedule_macro_clocks core_clk $banks A_CLK 0.8
