# Flat timing across both levels
#
# Usage: sta -no_splash -exit tests/flat/flat_timing.tcl with FLAT_MODE (func or shift),
# FLAT_CORNER (slow or fast), FLAT_TOP and FLAT_LANE (final netlists) and FLAT_TOP_SPEF and
# FLAT_LANE_SPEF (extracted parasitics of each level at that corner).

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set failures 0

# read the libraries and both netlists
puts "flat: $mode at $corner"
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_$srams.lib
}
read_verilog $::env(FLAT_LANE)
read_verilog $::env(FLAT_TOP)
link_design moira_duc

# annotate each level's parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# constrain with the top's SDC, which names ports and clocks only
set ::clock_tree_built 1
source flow/constraints/moira_duc.$mode.sdc

# report the whole design
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup tns %.3f ns" \
    $mode $corner $setup $hold [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -format full_clock -digits 3
report_checks -path_delay min -format full_clock -digits 3
if {$setup < 0 || $hold < 0} {
    incr failures
}

# report the paths across each partition boundary
set groups {
    window {win_in* win_valid}
    exchange {xchg_*}
    ifout {ifout*}
    lane_ctl {lane_ctl*}
    resets {core_rst_n ring_rst_n}
    ring {ring_in_* ring_out_*}
}
foreach {group patterns} $groups {
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        set pins {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $lane/$pattern] {
                lappend pins $pin
            }
        }
        if {[llength $pins] == 0} {
            puts "flat: no pins of $group on $lane"
            incr failures
            continue
        }
        foreach delay {max min} {
            set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                puts [format "boundary %-8s %-8s %s: no constrained path" $group $lane $delay]
                continue
            }
            set path [lindex $paths 0]
            puts [format "boundary %-8s %-8s %s slack %7.3f ns from %s to %s" $group $lane $delay \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

if {$failures > 0} {
    puts "FLAT TIMING FAIL ($mode $corner)"
    exit 1
}
puts "FLAT TIMING PASS ($mode $corner)"
