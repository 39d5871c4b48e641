source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# shift mode: the reset stage is bypassed and the clock gates are open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {lane_in_* coef_valid coef_row[*] coef_word[*] coef_data[*] coef_active_set coef_refresh}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {lane_out_* coef_ready coef_write_busy coef_copy_busy}]
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# reset
# test_mode routes rst_n around the reset stage to every flop, and that tree is bounded instead of timed
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
