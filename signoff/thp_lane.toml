include = "signoff/thp_lane.limits.toml"
design = "designs/thp_lane.json"

[vars]
results = "build/flow/thp_lane/results/ihp-sg13g2/thp_lane/base"
eco = "build/flow/thp_lane/results/ihp-sg13g2/thp_lane/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thp_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_lane_shift.sdc"]

[[timing.port]]
name = ["lane_in_*", "coef_valid", "coef_row", "coef_word", "coef_data", "coef_active_set", "coef_refresh"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["lane_out_*", "coef_ready", "coef_write_busy", "coef_copy_busy"]
modes = ["func"]
output_ns = [0.0, 6.0]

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
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the top's SRAMs stand in the bench that tests the lane in place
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
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the lane's two-stage reset synchronizer"

# the first feedback row reduces each sample modulo 2M with M at most 512, so only the ten low
# bits of each 12-bit sample reach the result, and synthesis drops the two top bits
[[allow]]
what = "unread_input"
names = ["lane_in_data[10]", "lane_in_data[11]", "lane_in_data[22]", "lane_in_data[23]", "lane_in_data[34]", "lane_in_data[35]", "lane_in_data[46]", "lane_in_data[47]", "lane_in_data[58]", "lane_in_data[59]", "lane_in_data[70]", "lane_in_data[71]", "lane_in_data[82]", "lane_in_data[83]", "lane_in_data[94]", "lane_in_data[95]"]
reason = "each row is reduced into [-M, M) with M at most 512, which depends only on the ten low bits of each 12-bit sample"
