# Lane partition settings

set design duc_lane
set rtl_root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "rtl"}]
set rtl_files [lsort [concat [glob -nocomplain $rtl_root/common/*.sv] [glob -nocomplain $rtl_root/lane/*.sv]]]
set blackboxes {}
set inner_macros {}

set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set hard_blocks {}

set sdc_func flow/constraints/duc_lane.func.sdc
set sdc_shift flow/constraints/duc_lane.shift.sdc

# Size the core from the synthesized area
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 10.0

# Clock domains in chain order
set scan_chains {
    0 core_clk
    1 ring_clk
}

set place_density 0.60
set min_layer Metal2
set max_layer Metal5
