# Lane pin placement

# Window and IF sample on the north edge, the rest on the south edge
set block [ord::get_db_block]
set north {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match xchg_* $name]} {
        continue
    }
    if {[string match win_* $name] || [string match ifout* $name]} {
        lappend north $name
    } else {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -corner_avoidance 20
