# Partition supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, Metal5 and TopMetal1
# The rails and the Metal5 straps both run east-west, so the rails drop
# straight from TopMetal1. TopMetal1 straps are the partition's supply pins,
# which the top joins from its TopMetal2 grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 21.0 -pitch 49.2 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, so Metal5
# straps cross every one of them. VDD! covers only the 39 um next to the
# signal pins, which a 30 um pitch always reaches.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
