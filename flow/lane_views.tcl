source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# write_timing_model reads one extraction, and the final one is nominal, while sign-off scales
# the capacitance by 1.12 at the slow corner and 0.88 at the fast one: the slow view's
# clock-to-output read 33 to 128 ps short of flat timing at the lanes' outputs (run T7)
set corner $::env(CORNERS)
set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
set in [open $::env(RESULTS_DIR)/6_final.spef]
set text [read $in]
close $in
set spef $::env(RESULTS_DIR)/6_final_view_$corner.spef
set out [open $spef w]
puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
close $out
read_spef $spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
