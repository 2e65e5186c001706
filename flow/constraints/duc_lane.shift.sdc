# Lane partition, scan shift mode

# Clocks
create_clock -name core_clk -period 50.000 [get_ports core_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]
set_clock_uncertainty -setup 1.500 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# test_mode makes the reset stages pass the top's resets through, so that shifting cannot reset a domain.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
# The timing views are written without drivers, because write_timing_model counts a clock port's
# driver into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Scan chains, chain 0 on core_clk and chain 1 on ring_clk
set_input_delay {*}$core -max [expr {0.40 * 50.000}] [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max [expr {0.40 * 50.000}] [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max [expr {0.40 * 50.000}] [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max [expr {0.40 * 50.000}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[1]}]

# Functional ports keep their fractions of the shift period
set_input_delay {*}$core -max [expr {0.55 * 50.000}] [get_ports {win_in[*] win_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {win_in[*] win_valid}]
set_output_delay {*}$core -max [expr {0.65 * 50.000}] [get_ports {ifout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {ifout[*]}]
set_input_delay {*}$core -max [expr {0.50 * 50.000}] [get_ports {lane_ctl[*] core_rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {lane_ctl[*] core_rst_n}]
set_input_delay {*}$ring -max [expr {0.50 * 50.000}] [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
foreach side {w e} {
    foreach {slot input output} {0 0.21 0.80  1 0.48 0.53  2 0.75 0.26} {
        set low [expr {16 * $slot}]
        set bits {}
        for {set bit $low} {$bit < $low + 16} {incr bit} {
            lappend bits $bit
        }
        set inputs [get_ports [lmap bit $bits {string cat xchg_${side}_in\[$bit\]}]]
        set outputs [get_ports [lmap bit $bits {string cat xchg_${side}_out\[$bit\]}]]
        set_input_delay {*}$core -max [expr {$input * 50.000}] $inputs
        set_input_delay {*}$core -min 0.0 $inputs
        set_output_delay {*}$core -max [expr {$output * 50.000}] $outputs
        set_output_delay {*}$core -min 0.0 $outputs
    }
}
set_input_delay {*}$ring -max [expr {0.40 * 50.000}] [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max [expr {0.40 * 50.000}] [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# The top ties lane_id to the lane's index, so it never switches. Case analysis would fix one
# value for every instance, so it is bounded like an asynchronous input, by one period.
set_max_delay -ignore_clock_latency -from [get_ports {lane_id[*]}] 50.000
# A strapped input has no hold relation to either clock.
set_false_path -hold -from [get_ports {lane_id[*]}]

# The clock domains stay asynchronous in shift. Each crossing is bounded by one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 50.000
# The handshake holds the data, so a core to ring crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core crossings are bounded like the opposite direction.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 50.000
# The handshake holds the data, so a ring to core crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
