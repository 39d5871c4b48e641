# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, its TopMetal1 straps are the lane supply pins; at 60 um between straps of one net
# the Metal1 rails alone dropped 6.6% at placement, so each net has a strap every 30 um. Each
# strap joins every rail through a via stack as wide as the strap, which blocks Metal2 to Metal5
# tracks along its whole length: at 3.0 um the side channel overflowed global routing (run L6),
# so the straps are 2.0 um wide
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.0 -spacing 13.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# sram supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.2 -pitch 22.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
