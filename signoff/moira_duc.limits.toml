# Moira-DUC top level: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "iq_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "trigger"
modes = ["func"]
input_pct = [0, 40]

[[goal]]
figure = "bench_min_dac_samples_per_cycle"
min = 4.0

# Outline fixed at RTL freeze: 5040.00 x 1678.32 um core (3:1)
[[goal]]
figure = "die_area_um2"
min = 8550000
max = 8552000
