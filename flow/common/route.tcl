# Routing stage
source flow/common/load.tcl
source flow/common/image.tcl
source flow/scripts/antenna.tcl

# Read the clock tree at both corners
read_db $out/4_cts.odb
read_corners {slow fast}
set clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
source flow/common/routing.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Make the block's own edits and legalize them
source flow/$block_name/eco.tcl
detailed_placement
check_placement

# Route globally and judge timing there. A block may leave a few gcells over capacity to the
# detailed router, within its own limit.
set congestion_args {}
if {[info exists route_overflow_limit]} {
    set congestion_args -allow_congestion
}
proc check_overflow {report} {
    global route_overflow_limit
    if {![info exists route_overflow_limit]} {
        return
    }
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        set count [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    puts "route: $count gcells over capacity after global routing, limit $route_overflow_limit"
    if {$count > $route_overflow_limit} {
        error "route: $count gcells over capacity"
    }
}
file delete -force $out/reports/5_route_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $out/reports/5_route_congestion.rpt {*}$congestion_args
check_overflow $out/reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# Repair slew and capacitance on the routed lengths, because nets that detour around the SRAMs
# are much longer than their placement estimate. A block may skip this: at the top the repair
# drew a buffer's net straight across a bank row, which neither the incremental pass nor a full
# second routing could move round it.
if {![info exists repair_after_global_route] || $repair_after_global_route} {
    global_route -start_incremental
    repair_design
    global_connect
    detailed_placement
    file delete -force $out/reports/5_route_congestion.rpt
    global_route -end_incremental -congestion_report_file $out/reports/5_route_congestion.rpt {*}$congestion_args
}
check_overflow $out/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Repair antennas by jumpers and diodes, or as the block's setup limits it
set antenna_args {}
if {[info exists global_route_antenna_args]} {
    set antenna_args $global_route_antenna_args
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 {*}$antenna_args
check_antennas -report_file $out/reports/5_1_antenna.rpt

# Fill the rows before detailed routing, without decap cells
filler_placement $filler_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $out/reports/5_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# Repair what the detailed routes left to the antenna rules, and route those nets again
if {[check_antennas -report_file $out/reports/5_route_antenna.rpt] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_placement
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $out/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $out/reports/5_route_antenna.rpt
}

write_db $out/5_route.odb
