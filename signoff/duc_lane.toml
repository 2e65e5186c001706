include = "signoff/duc_lane.limits.toml"
design = "designs/duc_lane.json"
patience = 4

[files]
synth = "build/duc_lane/1_synth.v"
odb = "build/duc_lane/6_final.odb"
gds = "build/duc_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/duc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/duc_lane.shift.sdc"]

# partition port budgets, derived in the bus plan
[[timing.port]]
name = "win_*"
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = "ifout*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = "lane_ctl*"
modes = ["func"]
input_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement"

[power]
workload = "test=workload"
