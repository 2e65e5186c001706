# Spoil a floorplan for the check's own test
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# turn the NCO table so that its pins face south
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(SPOIL_OUT)
