# Layout picture of the current stage
proc save_stage_image {stage} {
    global out
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set longest [expr {max([$die dx], [$die dy]) / double($dbu)}]
    save_image -resolution [expr {$longest / 1600.0}] $out/$stage.png
    puts "image: $out/$stage.png"
}
