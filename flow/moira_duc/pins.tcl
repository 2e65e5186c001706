# Top pin placement

# Input stream on the west edge at the lower pin channel, DAC port on the east edge at the
# north channel, and the rest on the south edge under the lanes
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match iq_* $name]} {
        lappend west $name
    } elseif {[string match dac_* $name]} {
        lappend east $name
    } else {
        lappend south $name
    }
}
set channel_low $die_height
set lanes_west $die_width
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set channel_low [expr {min($channel_low, double([[$inst getBBox] yMax]) / $dbu)}]
    } elseif {$master eq "duc_lane"} {
        set lanes_west [expr {min($lanes_west, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" [expr {$channel_low + 20}] [expr {$channel_low + 280}]]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" [expr {$die_height - 380}] [expr {$die_height - 40}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $lanes_west [expr {$die_width - 60}]]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -corner_avoidance 20
