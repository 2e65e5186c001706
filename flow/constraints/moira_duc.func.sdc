# Top level, functional mode

# Clocks
create_clock -name core_clk -period 8.680 [get_ports core_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 1.500 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan mode pins
# The flow sets scan_free and leaves both pins free, so that scan_en gets its buffer tree and the
# shift paths get hold repair in the same session.
if {![info exists ::scan_free] || !$::scan_free} {
    # Scan is idle in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is static and low in functional mode, so the reset synchronizers resolve their inputs.
    set_case_analysis 0 [get_ports test_mode]
}

# Exchange slots that name no lane
foreach lane {0 1 2 3} {
    foreach slot {0 1 2} {
        set bits {}
        for {set bit [expr {16 * $slot}]} {$bit < 16 * $slot + 16} {incr bit} {
            lappend bits $bit
        }
        if {$lane - 1 - $slot < 0} {
            # The top ties this slot to zero, and the lanes to the west pass it on unchanged.
            set_case_analysis 0 [get_pins [lmap bit $bits {string cat u_lane$lane/xchg_w_in\[$bit\]}]]
        }
        if {$lane + 1 + $slot > 3} {
            # The top ties this slot to zero, and the lanes to the east pass it on unchanged.
            set_case_analysis 0 [get_pins [lmap bit $bits {string cat u_lane$lane/xchg_e_in\[$bit\]}]]
        }
    }
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Input stream
set_input_delay {*}$core -max [expr {0.45 * 8.680}] [get_ports {iq_valid iq_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {iq_valid iq_data[*]}]
set_output_delay {*}$core -max [expr {0.45 * 8.680}] [get_ports iq_ready]
set_output_delay {*}$core -min 0.0 [get_ports iq_ready]

# DAC port
set_output_delay {*}$core -max [expr {0.65 * 8.680}] [get_ports {dac_data[*] dac_frame}]
set_output_delay {*}$core -min 0.0 [get_ports {dac_data[*] dac_frame}]

# Trigger
set_input_delay {*}$core -max [expr {0.40 * 8.680}] [get_ports trigger]
set_input_delay {*}$core -min 0.0 [get_ports trigger]

# Register ring
set_input_delay {*}$ring -max [expr {0.50 * 50.000}] [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max [expr {0.50 * 50.000}] [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan chains, idle here; even chains run on core_clk and odd chains on ring_clk. Inputs take 20% of
# the period and outputs 25%, because the lanes' own scan ports take 40% and the wire to them lies
# between.
set core_chains [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set ring_chains [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set core_outs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set ring_outs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_input_delay {*}$core -max [expr {0.20 * 8.680}] $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max [expr {0.25 * 8.680}] $core_outs
set_output_delay {*}$core -min 0.0 $core_outs
set_input_delay {*}$ring -max [expr {0.20 * 50.000}] $ring_chains
set_input_delay {*}$ring -min 0.0 $ring_chains
set_output_delay {*}$ring -max [expr {0.25 * 50.000}] $ring_outs
set_output_delay {*}$ring -min 0.0 $ring_outs

# The pin resets assert asynchronously and are released through the synchronizers, so they are
# bounded by one period of their clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 8.680
# An asynchronous reset has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset is bounded by one ring period for the same reason.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 50.000
# An asynchronous reset has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# The clock domains are asynchronous and cross only through level handshakes, whose data is held
# from before the request until the acknowledge. Each crossing is bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 8.680
# The handshake holds the data, so a core to ring crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core crossings are bounded like the opposite direction.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 8.680
# The handshake holds the data, so a ring to core crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
