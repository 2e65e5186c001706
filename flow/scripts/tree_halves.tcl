# Where the sinks of each branch of a clock tree stand: for each buffer named in TREE_BRANCHES,
# walk down through buffers and inverters to the first other cells, and count them in columns of
# 250 um. Used to read the register tree's first split on a routed top.
#   TREE_DB=build/moira_duc/6_final.odb \
#   TREE_BRANCHES="clkbuf_1_0_0_core_clk_regs clkbuf_1_1_0_core_clk_regs" \
#   openroad -exit -no_splash -threads 1 flow/scripts/tree_halves.tcl
read_db $::env(TREE_DB)
set block [ord::get_db_block]

proc sinks_below {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                lappend found {*}[sinks_below $cell]
            } else {
                lappend found $cell
            }
        }
    }
    return $found
}

foreach name $::env(TREE_BRANCHES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "tree: no instance $name"
        exit 1
    }
    set columns [dict create]
    set sinks [sinks_below $inst]
    foreach sink $sinks {
        dict incr columns [expr {int([lindex [$sink getLocation] 0] / 250000) * 250}]
    }
    puts "tree: $name has [llength $sinks] sinks; by 250 um column from x: [lsort -integer -stride 2 $columns]"
}
