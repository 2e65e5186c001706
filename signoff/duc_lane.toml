include = "signoff/duc_lane.limits.toml"
design = "designs/duc_lane.json"
patience = 4

[files]
synth = "build/duc_lane/1_synth.v"
odb = "build/duc_lane/6_final.odb"
gds = "build/duc_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's segment banks, which the top's bench needs around the lane
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/duc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/duc_lane.shift.sdc"]

# every port: driver and load, and the smallest budget of any port (exchange slot 0 in, slot 2 out)
[[timing.port]]
name = "*"
input_pct = [0, 20]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.table_ack", "u_ring_node.table_req"]
reason = "level request and acknowledge of the NCO table write, two stages in each direction"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_alive"]
reason = "released by the core reset and synchronized into the ring domain as CORE_READY"

[[crossing]]
scheme = "qualified"
from = ["tbl_addr"]
reason = "table transfer register, held from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "other"
from = ["tbl_data"]
reason = "table transfer data, held from before the request rises until the acknowledge falls; the SRAM write data register samples it every cycle and only the write enable, which follows the request synchronizer, qualifies it"

[[crossing]]
scheme = "other"
from = ["u_ring_node.nco_transfer"]
reason = "commit transfer register, held from the commit frame until the top's acknowledge falls; the copy enable is lane_ctl.commit, which the top sends after its own two-stage synchronizer of the commit request"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "strapped to the lane index at the top"

[power]
workload = "test=workload"
