source /opt/signoff/sdc.tcl

# signoff sets SIGNOFF_MODE, as a Tcl variable and in the environment. The flow
# leaves it unset and then sees test_mode and scan_en free, so that it also
# repairs hold on the shift paths.
set timing_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}

# clocks
create_clock -name clk_core -period 9.435 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$timing_mode eq "func"} {
    # functional mode: scan shift is off and the reset stage and clock gates work
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: every flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# the clock port gets no driver in the flow, because write_timing_model would add that cell to every arc of the lane's views
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_core]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
if {$timing_mode ne "flow"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# The inputs' minimum budget is 0 ns after the register nearest the tree's mean
# arrival. In the flow's stages it is taken 0.25 ns lower: the port registers sit
# on a later branch of the tree than that reference register, and in run L5 the
# routed clock wires widened that skew by up to 0.2 ns after the last hold repair,
# which left 22 input paths short of hold. Sign-off's modes and the ECO, whose hold
# repair is the last and times the routed clock wires, keep 0 ns. With -0.25 ns the
# ECO put two delay cells (1.8 ns) on coef_data[7], and the top's path into that pin
# of u_lane0 missed setup by 0.023 ns at sign-off (run C10).
set input_min 0.0
if {$timing_mode eq "flow" && ![info exists ::env(THP_ECO_INPUT)]} {
    set input_min -0.25
}

# tone input
set tone_inputs [get_ports lane_in_*]
set_input_delay {*}$outside -max 6.0 $tone_inputs
set_input_delay {*}$outside -min $input_min $tone_inputs

# tone output
set tone_outputs [get_ports lane_out_*]
set_output_delay {*}$outside -max 6.0 $tone_outputs
set_output_delay {*}$outside -min 0.0 $tone_outputs

# coefficient writes
set coefficient_inputs [get_ports {coef_valid coef_row[*] coef_word[*] coef_data[*] coef_active_set coef_refresh}]
set_input_delay {*}$outside -max 6.0 $coefficient_inputs
set_input_delay {*}$outside -min $input_min $coefficient_inputs
set coefficient_outputs [get_ports {coef_ready coef_write_busy coef_copy_busy}]
set_output_delay {*}$outside -max 6.0 $coefficient_outputs
set_output_delay {*}$outside -min 0.0 $coefficient_outputs

# scan chains
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# test controls in the flow
if {$timing_mode eq "flow"} {
    set test_inputs [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -max 2.0 $test_inputs
    set_input_delay {*}$outside -min $input_min $test_inputs
}

# reset
# rst_n asserts asynchronously and reaches only the lane's reset stage, so its delay is bounded instead of timed
set_max_delay 9.435 -ignore_clock_latency -from [get_ports rst_n]
