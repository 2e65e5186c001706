# Clock tree stage
source flow/common/load.tcl
source flow/common/image.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/scan.tcl

# Read the placement at both corners
read_db $out/3_place.odb
read_corners {slow fast}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Build the tree and place the macro clock taps
repair_clock_inverters
set_propagated_clock [all_clocks]
source flow/$block_name/clock.tcl
global_connect
detailed_placement

# Read the constraints again, so that the port budgets follow the tree
set clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk > $out/reports/4_cts.latency.rpt

# Repair setup, then hold with a margin for the routed clock nets
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.1
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
scan_check $scan_chains $out/1_synth.sync.txt
estimate_parasitics -placement

report_stage 4_cts
report_clock_skew >> $out/reports/4_cts.timing.rpt
save_stage_image 4_cts
write_db $out/4_cts.odb
