# Block synthesis
yosys -import
source flow/common/config.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
set out $build_root/$block
file mkdir $out/reports

# Read the cell and macro views
read_liberty -lib [cell_liberty slow]
foreach macro [concat $macros $inner_macros] {
    read_liberty -lib [sram_liberty $macro slow]
}

# Read the RTL with hardened blocks as black boxes
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Drop the parameters of hardened blocks, which are built with their defaults
foreach module $blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# Map the arithmetic with Booth multipliers and parallel-prefix adders
synth -top $design -flatten -booth -run :fine
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# Name every register after the wire that it drives
splitnets
yosys rename -wire t:*DFF*

# List the first stages of the synchronizers
set first_stages {}
foreach name [tee -q -s result.string select -list t:*DFF* a:src=*duc_sync.sv* a:src=*duc_reset_sync.sv* %u %i] {
    set cell [lindex [split $name /] end]
    if {[regexp {(^|\.)stage1(\[\d+\])?\$} $cell]} {
        lappend first_stages $cell
    }
}
set handle [open $out/1_synth.sync.txt w]
puts $handle [join [lsort $first_stages] \n]
close $handle
puts "first synchronizer stages: [llength $first_stages]"

# Map the registers
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [cell_liberty slow] {*}$dont_use_args
opt
setundef -zero

# Map for delay with area recovery, because the default script gives slow logic on this kit
set handle [open $out/abc.constr w]
puts $handle "set_driving_cell $port_buffer"
puts $handle "set_load 6.0"
close $handle
abc -script flow/scripts/abc.script -liberty [cell_liberty slow] {*}$dont_use_args -constr $out/abc.constr
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
tee -q -o $out/reports/synth_check.txt check -assert -mapped

# Report the mapped cells
set stat_args [list -liberty [cell_liberty slow]]
foreach macro $macros {
    lappend stat_args -liberty [sram_liberty $macro slow]
}
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_args
set all [llength [tee -q -s result.string select -list t:sg13g2_*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_* t:sg13g2_dlygate* %u]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_*df*]]
set gates [llength [tee -q -s result.string select -list t:sg13g2_*gcp*]]
set others [llength [tee -q -s result.string select -list t:* t:sg13g2_* %d]]
set handle [open $out/reports/synth_cells.txt w]
foreach {label value} [list "cells" $all "buffers" $buffers "ties" $ties "logic cells" [expr {$all - $buffers - $ties}] \
        "flip-flops" $flops "clock gates" $gates "macros and blocks" $others] {
    puts $handle [format "%-20s %8d" $label $value]
    puts [format "%-20s %8d" $label $value]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
