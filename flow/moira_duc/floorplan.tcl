# Top floorplan

# Keep the core on the cells' grid, 0.48 um sites and 0.42 um tracks
set margin_x 4.80
set margin_y 7.56
set core_width [expr {0.48 * round($core_width / 0.48)}]
set core_height [expr {3.78 * round($core_height / 3.78)}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source flow/common/tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2 and macros %.0f um2 fill %.1f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
}

# Find the segment banks and the lanes by master
set banks {}
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend banks [$inst getName]
    } elseif {$master eq "duc_lane"} {
        lappend lanes [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
set lanes [lsort -dictionary $lanes]
if {[llength $banks] != 8 || [llength $lanes] != 4} {
    error "floorplan: found [llength $banks] segment banks and [llength $lanes] lanes"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Stack the banks in two columns of four rows along the west edge. Rows 0 and 1 face each other
# across one pin channel, as do rows 2 and 3; mirrored rows turn their pins north. Rows 1 and 2
# stand back to back, because cells between the banks' backs could reach nothing upright.
set pin_channel [expr {($core_height - 4 * $bank_height) / 2}]
set core_top [expr {$margin_y + $core_height}]
set row_y [list $margin_y \
    [expr {$margin_y + $bank_height + $pin_channel}] \
    [expr {$margin_y + 2 * $bank_height + $pin_channel}] \
    [expr {$core_top - $bank_height}]]
set row_orient {MX R0 MX R0}
foreach bank $banks {
    regexp {g_bank\\?\[(\d+)} $bank -> index
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$margin_x + $column * $bank_width}]
    set y [snap [lindex $row_y $row] 0.42]
    if {$row == 2} {
        set y [expr {0.42 * ceil(([snap [lindex $row_y 1] 0.42] + $bank_height) / 0.42 - 1e-6)}]
    }
    place_macro -macro_name $bank -location [list $x $y] -orientation [lindex $row_orient $row] -exact
    [$block findInst $bank] setPlacementStatus FIRM
}
puts [format "floorplan: bank rows at %s, pin channels %.0f um" $row_y $pin_channel]

# Put the lanes in a row in R0 above the south channel, with the gather column to their west
set south_channel 50.0
set lane_gap 20.0
set east_room 50.0
set lane_x [expr {$margin_x + $core_width - $east_room - 4 * $lane_width - 3 * $lane_gap}]
set lane_y [snap [expr {$margin_y + $south_channel}] 3.78]
foreach lane $lanes {
    regexp {u_lane(\d+)} $lane -> index
    set x [snap [expr {$lane_x + $index * ($lane_width + $lane_gap)}] 0.48]
    place_macro -macro_name $lane -location [list $x $lane_y] -orientation R0 -exact
    [$block findInst $lane] setPlacementStatus FIRM
}
puts [format "floorplan: lanes from x %.1f um, gather column %.1f um, north channel %.1f um" \
    $lane_x [expr {$lane_x - $margin_x - 2 * $bank_width}] [expr {$core_top - $lane_y - $lane_height}]]

# Keep cells 8 um clear of the banks' pin edges, so that the pins can be reached upright
set bank_right [expr {$margin_x + 2 * $bank_width}]
foreach row {0 1 2 3} {
    set edge [expr {$row % 2 ? [lindex $row_y $row] - 8.0 : [lindex $row_y $row] + $bank_height}]
    odb::dbBlockage_create $block [expr {round($margin_x * $dbu)}] [expr {round($edge * $dbu)}] \
        [expr {round($bank_right * $dbu)}] [expr {round(($edge + 8.0) * $dbu)}]
}

# Keep cells 10 um off the array's east side, where a gcell over the banks' edge has no room across
odb::dbBlockage_create $block [expr {round($bank_right * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round(($bank_right + 10.0) * $dbu)}] [expr {round($core_top * $dbu)}]
for {set index 0} {$index < 3} {incr index} {
    set x [snap [expr {$lane_x + $index * ($lane_width + $lane_gap) + $lane_width}] 0.48]
    set channel [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($lane_y * $dbu)}] \
        [expr {round(($x + $lane_gap) * $dbu)}] [expr {round(($lane_y + $lane_height) * $dbu)}]]
    # Keep the channel soft, so that buffers and diodes of the exchange wires are legalized into it
    $channel setSoft
}

# Place the pins
source flow/moira_duc/pins.tcl
