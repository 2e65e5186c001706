# Moira-DUC lane partition: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline fixed at RTL freeze: 705.12 x 1058.40 um core (1:1.5) at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 767200
max = 767300
