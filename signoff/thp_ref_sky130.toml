include = "signoff/thp_ref_sky130.limits.toml"
design = "designs/thp_ref_sky130.json"

[files]
synth = "build/ref/results/sky130hd/thp_ref_sky130/base/1_2_yosys.v"

[[mode]]
name = "func"
sdc = ["constraints/thp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top_shift.sdc"]

# the port budgets of the IHP top, which the reference shares
[[timing.port]]
name = "tone_in_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "tone_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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
name = "tone_out_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
