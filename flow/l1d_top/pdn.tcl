# Top supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Global connection skips dont_touch cells (the stagger's delay line), so
# they are released for it and held again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and die
# Cell rails drop from TopMetal1, with Metal5 across it in the spine, and
# TopMetal2 straps run over the whole die. The TopMetal2 straps are 10 um
# wide and 20 um apart, clear of the 5 um spacing that TM2.bR asks of
# lines over 5 um wide. Each TopMetal1 strap takes a via stack down to
# every rail, which blocks Metal2 to Metal5 tracks under it, so TopMetal1
# is pitched at 60 um. At 30 um the stacks would cost the spine 28% of its
# vertical Metal2 and Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 11.4 -pitch 60.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 20.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, joined from TopMetal2 alone.
define_pdn_grid -name partition -macro -cells l1d_way -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Tag SRAMs
# Metal5 straps across their Metal4 supply pins, as in the partitions.
define_pdn_grid -name tag_sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid tag_sram -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 6.0
add_pdn_connect -grid tag_sram -layers {Metal4 Metal5}
add_pdn_connect -grid tag_sram -layers {Metal5 TopMetal1}
