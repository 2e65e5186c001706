# Abstract and timing views of a hardened block
source flow/common/load.tcl
set view $::env(VIEW)
file mkdir $out/views

# Write the abstract from the database alone
if {$view eq "abstract"} {
    read_db $out/$::env(SOURCE).odb
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
    puts "views: $out/views/$design.lef"
    exit
}

# Write one corner's timing model; other corners stay out of the session, so that their
# clock-to-output cannot leak into this view
set timing_model 1
read_db $out/$::env(SOURCE).odb
read_corners [list $view]
if {$::env(SOURCE) ne "2_floorplan" && $::env(SOURCE) ne "3_place"} {
    set clock_tree_built 1
}
# write_timing_model counts a port's driving cell into every arc from that port, the clock port's
# too, which hides that much hold at the level above: the view reads the SDC without its drivers
set sdc_in [open $sdc_func]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
set sdc_views $out/reports/views_$view.sdc
set sdc_out [open $sdc_views w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "views: $dropped set_driving_cell lines left out of $sdc_views"
read_sdc $sdc_views
source $platform_dir/setRC.tcl
if {[file exists $out/$::env(SOURCE).spef]} {
    read_spef $out/$::env(SOURCE).spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $out/views/${design}_$view.lib
puts "views: $out/views/${design}_$view.lib"
