# Lane floorplan

# Derive the core from the cell and macro area
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {0.48 * round(sqrt($core_area / $aspect_ratio) / 0.48)}]
set core_height [expr {3.78 * round($core_width * $aspect_ratio / 3.78)}]
puts [format "floorplan: (%.0f cells + %.0f macro) / %.2f = %.0f um2, width sqrt(%.0f / %.1f) = %.2f um, height %.2f um" \
    $cell_area $macro_area $target_utilization $core_area $core_area $aspect_ratio $core_width $core_height]

# Keep the core on the cells' grid, 0.48 um sites and 0.42 um tracks
set margin_x 4.80
set margin_y 7.56
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source flow/common/tracks.tcl

# Stand the NCO table against the south edge, mirrored so that its pins face north into the mixer
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_nco*u_table*u_sram* [$inst getName]]} {
        set sram $inst
    }
}
if {$sram eq ""} {
    error "floorplan: no NCO table SRAM matches *u_nco*u_table*u_sram*"
}
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set sram_x [expr {$margin_x + 0.48 * round(($core_width - $sram_width) / 2 / 0.48)}]
place_macro -macro_name [$sram getName] -location [list $sram_x $margin_y] -orientation MX
$sram setPlacementStatus FIRM

# Keep cells 20 um from the macro
set halo 20.0
odb::dbBlockage_create $block \
    [expr {round(($sram_x - $halo) * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round(($sram_x + $sram_width + $halo) * $dbu)}] [expr {round(($margin_y + $sram_height + $halo) * $dbu)}]

# Pair the exchange pins at equal heights, bit j of all three slots side by side, so that the
# top joins neighbours and a feedthrough crosses the lane with straight wires
set die_width [expr {$core_width + 2 * $margin_x}]
set pin_pitch 2.52
set pin_base [expr {0.42 * round(($margin_y + $core_height / 2 - 48 * $pin_pitch) / 0.42)}]
set position 0
for {set bit 0} {$bit < 16} {incr bit} {
    for {set slot 0} {$slot < 3} {incr slot} {
        set index [expr {16 * $slot + $bit}]
        foreach {west east} {xchg_w_in xchg_e_out xchg_w_out xchg_e_in} {
            set y [expr {$pin_base + $position * $pin_pitch}]
            place_pin -pin_name "$west\[$index\]" -layer Metal3 -location [list 0 $y] -pin_size {0.6 0.2} -force_to_die_boundary
            place_pin -pin_name "$east\[$index\]" -layer Metal3 -location [list $die_width $y] -pin_size {0.6 0.2} -force_to_die_boundary
            incr position
        }
    }
}

# Place the other pins
source flow/duc_lane/pins.tcl
