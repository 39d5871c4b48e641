include = "signoff/thp_top.limits.toml"
design = "design.json"
patience = 3

[vars]
results = "build/flow/thp_top/results/ihp-sg13g2/thp_top/base"
lane = "build/flow/thp_lane/results/ihp-sg13g2/thp_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "thp_lane"
lef = "$lane/thp_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/thp_lane_slow.lib", typical = "$lane/thp_lane_typ.lib", fast = "$lane/thp_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains to the scan ports after floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is released through its own two-stage reset synchronizer"


[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front*request"]
reason = "four-phase request into clk_core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank*acknowledge"]
reason = "four-phase acknowledge back into clk_reg through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front*request_we", "u_reg_front*request_address", "u_reg_front*request_wdata"]
reason = "hold registers that stay stable while the request is high and are sampled after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank*read_data"]
reason = "read data held stable while the acknowledge is high and sampled after its synchronizer"
