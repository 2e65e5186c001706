# Session setup
source flow/common/config.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out $build_root/$block_name
file mkdir $out/reports
set_thread_count $thread_count

# Leave the scan pins free in every flow session
set scan_free 1

proc read_physical {} {
    global tech_lef cell_lef sram_dir macros hard_blocks views_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    foreach hard $hard_blocks {
        read_lef $views_dir/$hard.lef
    }
}

proc read_corners {names} {
    global macros hard_blocks views_dir
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner [cell_liberty $corner]
        foreach macro $macros {
            read_liberty -corner $corner [sram_liberty $macro $corner]
        }
        foreach hard $hard_blocks {
            read_liberty -corner $corner $views_dir/${hard}_$corner.lib
        }
    }
}

proc report_stage {stage} {
    global out
    set file $out/reports/$stage.timing.rpt
    puts "timing of $stage in $file"
    report_checks -path_delay max -group_path_count 50 -format end > $file
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout >> $file
    report_check_types -max_slew -max_capacitance -max_fanout
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
}
