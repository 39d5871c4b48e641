# The final netlists of a level for the hand-off (make handoff). The flow's own 6_final.v leaves out
# every physical-only cell, the antenna diodes among them, while the extraction of the same database
# names the diodes' pins: the hand-off's netlist keeps the diodes, so that it and the hand-off's
# extraction name the same instances, and leaves out the other physical-only cells (fill, decap).
# The netlist with supply pins keeps every cell.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set removed {}
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[lsearch -exact [find_physical_only_masters] $name] < 0} continue
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $name
    } else {
      lappend removed $name
    }
  }
}
if {[llength $diodes] == 0} {
  error "handoff_netlist.tcl: no antenna diode master among the physical-only cells"
}
puts "handoff_netlist.tcl: kept the diodes of [join $diodes {, }]; left out [llength $removed] physical-only masters"
write_verilog -remove_cells $removed $::env(RESULTS_DIR)/6_final_handoff.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_pg.v

# spare cell map
source $::env(THP_ROOT)/flow/spare_map.tcl
thp_spare_map $::env(RESULTS_DIR)/spare_map.csv
