# Top level settings

set design moira_duc
set rtl_root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "rtl"}]
set rtl_files [lsort [concat [glob -nocomplain $rtl_root/common/*.sv] [glob -nocomplain $rtl_root/top/*.sv] \
    [glob -nocomplain $rtl_root/lane/*.sv]]]

# The layout is synthesized with the ring node in flow/moira_duc/base, in the same place of the file
# list, and the status ECO stage (flow/moira_duc/eco_status.tcl) gives it the RTL's status loop.
# SYNTH_RTL=current synthesizes the RTL as it stands, into build/current, for the sign-off's checks.
if {[info exists ::env(SYNTH_RTL)] && $::env(SYNTH_RTL) eq "current"} {
    set build_root build/current
} else {
    set index [lsearch -exact $rtl_files $rtl_root/top/top_ring_node.sv]
    if {$index < 0} {
        error "setup: no $rtl_root/top/top_ring_node.sv among the RTL files"
    }
    set rtl_files [lreplace $rtl_files $index $index flow/moira_duc/base/top_ring_node.sv]
}
set blackboxes {duc_lane}

# The lane's own SRAM is named while its RTL is read for the ports
set inner_macros {RM_IHPSG13_1P_256x32_c2_bm_bist}

set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set hard_blocks {duc_lane}
set views_dir build/duc_lane/views

set sdc_func flow/constraints/moira_duc.func.sdc
set sdc_shift flow/constraints/moira_duc.shift.sdc

set core_width 5040.0
set core_height 1680.0
set core_margin 10.0

# Clock domains in chain order; chains 0 to 7 pass through the lanes
set scan_chains {
    8 core_clk
    9 ring_clk
}

# Eight threads, since the top's detailed routing is the longest step of the flow
set thread_count 8

set place_density 0.55

# Repeater spacing of the long buses, derived in the bus plan
set max_wire_length 500
set min_layer Metal2
set max_layer Metal5

# The holding registers' gated subtrees have buffers legalized beside the bank array, which left one
# gcell there over capacity at global routing. Detailed routing may take up to ten such gcells.
set route_overflow_limit 10

# Skip the repair after global routing, which left one net across a bank row in run F
set repair_after_global_route 0
