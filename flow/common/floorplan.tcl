# Floorplan stage
source flow/common/load.tcl
source flow/scripts/scan.tcl

# Read the netlist
read_physical
read_corners {slow}
read_verilog $out/1_synth.v
link_design $design
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Remove the synthesis buffers
remove_buffers

# Swap in the scan flip-flops by script and before the grid, since scan_replace crashes once the grid exists
scan_swap

# Report the cells to place
set cell_count 0
set logic_count 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_tie* [$master getName]]} {
        incr logic_count
    }
}
puts [format "floorplan: %d cells (%d logic cells without buffers and ties), %.0f um2, macros and blocks %.0f um2" \
    $cell_count $logic_count $cell_area $macro_area]

# Shape the core and place macros and pins
source flow/$block_name/floorplan.tcl

# Cut the rows at the macros as the kit's tap script does
source $platform_dir/tapcell.tcl

# Spread the tie cells
set cell_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $cell_library/sg13g2_tiehi/L_HI

# Build the power grid
source flow/$block_name/pdn.tcl

write_db $out/2_floorplan.odb
write_verilog $out/2_floorplan.v
