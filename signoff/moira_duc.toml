include = "signoff/moira_duc.limits.toml"
design = "designs/moira_duc.json"
patience = 8

[files]
synth = "build/moira_duc/1_synth.v"
odb = "build/moira_duc/6_final.odb"
gds = "build/moira_duc/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "duc_lane"
lef = "build/duc_lane/views/duc_lane.lef"
gds = "build/duc_lane/6_final.gds"
lib = { slow = "build/duc_lane/views/duc_lane_slow.lib", typical = "build/duc_lane/views/duc_lane_typ.lib", fast = "build/duc_lane/views/duc_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/moira_duc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/moira_duc.shift.sdc"]

# every port: driver and load, and a floor under the budgets that the specification leaves open
[[timing.port]]
name = "*"
input_pct = [0, 20]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement"

[power]
workload = "test=workload"
