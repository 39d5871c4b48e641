# The final netlist of a level with its supply pins, for the hand-off (make handoff); the flow's
# own 6_final.v has none.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_pg.v

# spare cell map
source $::env(THP_ROOT)/flow/spare_map.tcl
thp_spare_map $::env(RESULTS_DIR)/spare_map.csv
