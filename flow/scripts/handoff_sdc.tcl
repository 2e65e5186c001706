# Stand-alone constraints for the hand-off
source flow/common/load.tcl
set_thread_count $::env(HANDOFF_THREADS)
set mode $::env(HANDOFF_MODE)
set sdc [set sdc_$mode]
set sdc_out $::env(HANDOFF_SDC)

# Read the final block like the finishing stage
# The port budgets then name the reference registers of the finish report, those nearest the mean
# arrival at the slow and fast corners before extraction. Unlike the flow's sessions, the hand-off
# keeps the mode's case analysis on the scan pins.
set scan_free 0
read_db $out/6_final.odb
read_corners {slow fast}
set clock_tree_built 1
read_sdc $sdc

# Write the resolved constraints under a title
set written $sdc_out.written
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set channel [open $sdc_out w]
puts $channel "# $design hand-off constraints, $mode mode, resolved from $sdc"
puts -nonewline $channel $text
close $channel

# Report what was written
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "handoff: $design $mode: $clock budgets count from $pin"
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
    set_driving_cell set_load set_case_analysis set_max_delay set_false_path set_timing_derate} {
    puts [format "handoff: %s %s: %4d %s" $design $mode [regexp -all -line "^$command\\M" $text] $command]
}
puts "handoff: $sdc_out"
