include = "signoff/thp_top.limits.toml"
design = "design.json"
patience = 3

[vars]
results = "build/flow/thp_top/results/ihp-sg13g2/thp_top/base"
eco = "build/flow/thp_top/results/ihp-sg13g2/thp_top/eco"
lane = "build/flow/thp_lane/results/ihp-sg13g2/thp_lane/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# the kit's main rules, as at a release of over 10,000 cells; the extra rules took over 78
# minutes on this die without ending (run T5)
[decks]
extra_rules = false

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

# every writable field is 16 bits or less, and a bit-load write stores reg_wdata[15:0] into
# the shadow half, so the upper half of the write data is never read
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 15, and a BITLOAD write stores reg_wdata[15:0] into the shadow half"

[power]
# the top is fed only at its ring: points about every 540 um on the TopMetal2 sides and
# every 500 um on the TopMetal1 sides, on each net's own ring line
sources.VDD = [
    ["TopMetal2", 100, 16.58], ["TopMetal2", 100, 2164.48], ["TopMetal2", 640, 16.58], ["TopMetal2", 640, 2164.48],
    ["TopMetal2", 1180, 16.58], ["TopMetal2", 1180, 2164.48], ["TopMetal2", 1720, 16.58], ["TopMetal2", 1720, 2164.48],
    ["TopMetal2", 2260, 16.58], ["TopMetal2", 2260, 2164.48], ["TopMetal2", 2800, 16.58], ["TopMetal2", 2800, 2164.48],
    ["TopMetal2", 3340, 16.58], ["TopMetal2", 3340, 2164.48], ["TopMetal2", 3880, 16.58], ["TopMetal2", 3880, 2164.48],
    ["TopMetal2", 4260, 16.58], ["TopMetal2", 4260, 2164.48], ["TopMetal1", 15.32, 100], ["TopMetal1", 4353.16, 100],
    ["TopMetal1", 15.32, 600], ["TopMetal1", 4353.16, 600], ["TopMetal1", 15.32, 1100], ["TopMetal1", 4353.16, 1100],
    ["TopMetal1", 15.32, 1600], ["TopMetal1", 4353.16, 1600], ["TopMetal1", 15.32, 2080], ["TopMetal1", 4353.16, 2080],
]
sources.VSS = [
    ["TopMetal2", 100, 31.58], ["TopMetal2", 100, 2149.48], ["TopMetal2", 640, 31.58], ["TopMetal2", 640, 2149.48],
    ["TopMetal2", 1180, 31.58], ["TopMetal2", 1180, 2149.48], ["TopMetal2", 1720, 31.58], ["TopMetal2", 1720, 2149.48],
    ["TopMetal2", 2260, 31.58], ["TopMetal2", 2260, 2149.48], ["TopMetal2", 2800, 31.58], ["TopMetal2", 2800, 2149.48],
    ["TopMetal2", 3340, 31.58], ["TopMetal2", 3340, 2149.48], ["TopMetal2", 3880, 31.58], ["TopMetal2", 3880, 2149.48],
    ["TopMetal2", 4260, 31.58], ["TopMetal2", 4260, 2149.48], ["TopMetal1", 30.32, 100], ["TopMetal1", 4338.16, 100],
    ["TopMetal1", 30.32, 600], ["TopMetal1", 4338.16, 600], ["TopMetal1", 30.32, 1100], ["TopMetal1", 4338.16, 1100],
    ["TopMetal1", 30.32, 1600], ["TopMetal1", 4338.16, 1600], ["TopMetal1", 30.32, 2080], ["TopMetal1", 4338.16, 2080],
]
