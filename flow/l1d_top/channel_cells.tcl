# Cells in the channel between the south tag SRAMs
# The channel holds the outer SRAM's pin register. Global placement also
# puts there logic between the spine and the south pins, whose nets can
# cross the inner SRAM only on TopMetal1 and stall detailed routing over
# it. So every cell in the channel that has no net to the outer SRAM goes
# to the spine just north of the inner SRAM's pin strip, at its own x, for
# detailed placement to legalize. Clock tree cells and held cells stay.
#
# Ahead of global routing (l1d_channel_fill set by antenna.tcl) every free
# site of the channel takes a fixed filler cell, because the repair at
# global routing and its detailed placement would otherwise fill it again.
#
# The script runs after global placement and again ahead of global
# routing, since port buffers, repair and hold buffers and the flops behind
# them fill the channel again in between.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tags {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend tags [list [[$inst getBBox] yMin] $inst]
  }
}
if { [llength $tags] != 4 } {
  utl::error FLW 966 "Expected four tag SRAMs, found [llength $tags]"
}
set tags [lsort -integer -index 0 $tags]
set outer [lindex $tags 0 1]
set inner [lindex $tags 1 1]
set outer_box [$outer getBBox]
set inner_box [$inner getBBox]
set x0 [$inner_box xMin]
set x1 [$inner_box xMax]
set y0 [$outer_box yMax]
set y1 [$inner_box yMin]
# The inner SRAM's pin strip (12.6 um, floorplan.tcl) and one row beyond it
set target_y [expr { [$inner_box yMax] + round((12.6 + 3.78) * $dbu) }]

set kept 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch] } {
    continue
  }
  # Clock tree cells stay with the flops they drive
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      set drives_clock 1
    }
  }
  if { $drives_clock } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
    continue
  }
  set to_outer 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $outer } {
        set to_outer 1
      }
    }
  }
  if { $to_outer } {
    incr kept
    continue
  }
  $inst setLocation [$box xMin] $target_y
  incr moved
}
utl::info FLW 967 "South tag channel: $kept cells with nets to [$outer getName] kept, $moved moved north of [$inner getName]"

if { [info exists ::l1d_channel_fill] && $::l1d_channel_fill } {
  detailed_placement
  # The flow's filler cells (FILL_CELLS), which the global-route step is not
  # given
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  set fixed 0
  set removed 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
      $inst setPlacementStatus FIRM
      incr fixed
    } else {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  utl::info FLW 946 "South tag channel: $fixed filler cells hold its free sites ($removed outside it taken out again)"
}
