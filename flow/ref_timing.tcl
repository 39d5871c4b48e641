# Timing of the sky130 reference synthesis at one corner, in a session of its own (OpenSTA):
# the synthesized netlist with ideal clocks and no wire parasitics, under the functional mode's
# constraints. It is a synthesis estimate, not a layout's timing: the reference is not placed.
# THP_REF_CELLS: the cells' Liberty; THP_REF_SRAMS: the SRAMs' (typical only, derated 10% by
# the constraints); THP_REF_NETLIST; THP_REF_CORNER names the corner in the report.
foreach lib [concat [list $::env(THP_REF_CELLS)] $::env(THP_REF_SRAMS)] {
    read_liberty $lib
}
read_verilog $::env(THP_REF_NETLIST)
link_design thp_top

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
read_sdc $::env(THP_ROOT)/constraints/thp_top.sdc

puts "REF corner $::env(THP_REF_CORNER), cells [file tail $::env(THP_REF_CELLS)], ideal clocks, no wire parasitics"
foreach side {max min} {
    puts "REF $side worst [sta::format_time [sta::worst_slack_cmd $side] 4] total [sta::format_time [sta::total_negative_slack_cmd $side] 4]"
}
# the synthesized netlist leaves the resets and the engine's clock-gate enable unbuffered (fan-out in
# the thousands), which the layout would buffer; the registers' data inputs are reported apart
set data_pins [get_pins -hierarchical */D]
set paths [find_timing_paths -path_delay max -sort_by_slack -to $data_pins]
puts "REF data max worst [format %.4f [get_property [lindex $paths 0] slack]] at [get_full_name [get_property [lindex $paths 0] endpoint]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay max -to $data_pins -digits 3
report_checks -path_delay min -digits 3
