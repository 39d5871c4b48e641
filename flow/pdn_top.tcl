# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ring and core grid, fed only at the ring; the TopMetal1 straps are narrow because each joins
# every rail through a via stack of its own width, which takes Metal2 to Metal5 tracks
# TopMetal2 lines wider than 5 um need 5 um to their neighbours (TM2.bR), so the ring keeps
# 5 um between its sides and the straps stay at 4.8 um
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {5.0 5.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 2.0 -spacing 28.0 -pitch 60.0 -offset 21.0 \
  -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 4.8 -spacing 25.2 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lane supply pins are TopMetal1 straps, joined from the TopMetal2 straps above them
define_pdn_grid -name lanes -macro -cells thp_lane -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# sram supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -spacing 2.2 -pitch 22.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
