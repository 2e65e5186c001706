include = "signoff/moira_duc.limits.toml"
design = "designs/moira_duc.json"
patience = 8

[files]
synth = "build/current/moira_duc/1_synth.v"
odb = "build/moira_duc/6_final.odb"
gds = "build/moira_duc/6_final.gds"

# The status ECO edits the routed database of the flow's own ECO stage
[frozen]
start = "build/moira_duc/5_eco.odb"
keep = ["ports", "pins", "outline", "clock_tree"]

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

# reset synchronizers of the pin resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the pin reset asserts asynchronously and is released through two core_clk stages, which test_mode bypasses"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "the pin reset asserts asynchronously and is released through two ring_clk stages, which test_mode bypasses"

# clock-domain crossings of the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req", "u_ring.commit_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "level request and acknowledge of the commit and of the status read, two stages in each direction"

[[crossing]]
scheme = "reset"
from = ["u_ring.core_alive"]
reason = "released by the core reset and synchronized into the ring domain as CORE_READY"

[[crossing]]
scheme = "other"
from = ["u_ring.config_transfer"]
reason = "commit transfer register, held from the accepted commit until the acknowledge falls; the core copies it only through the clock gate enabled by commit_take, which follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_transfer"]
reason = "status transfer register, loaded at the edge at which the acknowledge rises and held until the core sees the request low; the core side of the status loop has no reset, so a core reset never withdraws an acknowledge that the ring may still act on, and the ring copies the register only when the acknowledge synchronizer shows the acknowledge"

[power]
workload = "test=workload"
