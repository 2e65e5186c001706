# Lane clock tree

# Build the trees within the kit's fanout limit of 8
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Clock the NCO table 0.8 ns ahead of its registers, which clears the macro's input hold
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_nco*u_table*u_sram* [$inst getName]]} {
        lappend sram $inst
    }
}
schedule_macro_clocks core_clk $sram A_CLK 0.8
