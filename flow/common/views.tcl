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
read_sdc $sdc_func
source $platform_dir/setRC.tcl
if {[file exists $out/$::env(SOURCE).spef]} {
    read_spef $out/$::env(SOURCE).spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $out/views/${design}_$view.lib
puts "views: $out/views/${design}_$view.lib"
