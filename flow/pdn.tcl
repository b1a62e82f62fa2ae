# supply grid: Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 block pins; reads and writes the floorplan database

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps carry the block pins, a VDD and a VSS strap every 75.6 um, and feed the rails through via stacks.
# The cell area has no Metal5 straps: running along the rails, they cover the stacks of the other net's rails,
# which pdngen then cannot connect (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 34.8 -pitch 75.6 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grids
# Each memory's VDD!, VDDARRAY! and VSS! pins run upright on Metal4 across its whole width, about 11 um apart.
# Metal5 straps 30 um apart cross them all; every 38.8 um band of VDD! and 73.3 um band of VDDARRAY! holds one.
define_pdn_grid -name memories -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 13.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
