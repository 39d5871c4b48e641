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

create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sky130 reference SRAMs have a typical view only, so they take 10%
set typical_only [get_lib_cells -quiet */sky130_sram_*]
if {$typical_only ne ""} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
}

# test controls
if {$timing_mode eq "func"} {
    # functional mode: scan shift is off and the reset synchronizers and clock gates work
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: every flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set port_driver sg13g2_buf_4
if {[get_lib_cells -quiet */sky130_fd_sc_hd__buf_4] ne ""} {
    set port_driver sky130_fd_sc_hd__buf_4
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [get_ports tone_out_*]
set_load 0.010 [get_ports {upd_ready reg_ack reg_rdata[*] scan_out[*]}]

set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# clk_core: tone input
set tone_inputs [get_ports tone_in_*]
set_input_delay {*}$core_outside -max 3.8 $tone_inputs
set_input_delay {*}$core_outside -min 0.0 $tone_inputs

# clk_core: tone output
set tone_outputs [get_ports tone_out_*]
set_output_delay {*}$core_outside -max 5.0 $tone_outputs
set_output_delay {*}$core_outside -min 0.0 $tone_outputs

# clk_core: channel update stream
set update_inputs [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core_outside -max 4.7 $update_inputs
set_input_delay {*}$core_outside -min 0.0 $update_inputs
set_output_delay {*}$core_outside -max 4.7 [get_ports upd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports upd_ready]

# clk_core: scan chains 0 to 18
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# clk_core: test controls in the flow
if {$timing_mode eq "flow"} {
    set test_inputs [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_outside -max 2.0 $test_inputs
    set_input_delay {*}$core_outside -min 0.0 $test_inputs
}

# clk_reg: register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 10.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 10.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# clk_reg: scan chain 19
set_input_delay {*}$reg_outside -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[19]}]

# resets
# the resets are asynchronous and reach only the reset synchronizers, so their delay is bounded instead of timed
set_max_delay 9.435 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]

# clock crossings
# the register port crosses through synchronizers and hold registers, bounded to one core period
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the acknowledge and read data return through a synchronizer and hold registers, bounded to one core period
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
