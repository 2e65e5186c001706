# Placement stage
source flow/common/load.tcl
source flow/scripts/scan.tcl
source flow/common/image.tcl

# Read the floorplan at the slow corner
read_db $out/2_floorplan.odb
read_corners {slow}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Place the cells, then the pins by the cells
global_placement -skip_io -density $place_density
source flow/$block_name/pins.tcl

# Place again with timing
global_placement -timing_driven -routability_driven -density $place_density

# Free the registers that the floorplan fixed for global placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Stitch the scan chains by location
scan_stitch $scan_chains $out/1_synth.sync.txt

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Aim 30% under the capacitance limits, because routed SRAM output nets come out longer than
# their placement estimate. A block with a bus plan also repeats its long wires at the plan's spacing.
set wire_limit {}
if {[info exists max_wire_length]} {
    set wire_limit [list -max_wire_length $max_wire_length]
}
repair_design -cap_margin 30 {*}$wire_limit
global_connect
puts "placement: after design repair"
report_wns
report_tns

# Size and buffer the failing paths
repair_timing -setup -skip_last_gasp
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
scan_check $scan_chains $out/1_synth.sync.txt
estimate_parasitics -placement

report_stage 3_place
save_stage_image 3_place
write_db $out/3_place.odb
write_verilog $out/3_place.v
