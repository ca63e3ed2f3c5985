# Clock muxes at the spine's centre

# Every group clock leaves the centre, so that the five groups share the
# clock's path from the south edge and the delay line, and the top's own
# tree starts where its registers are balanced. Placed freely, a mux
# follows a partition pin and its tree grows far longer than a partition's.
# The cells are fixed before global placement, clear of the tap cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match u_clocking.* [$inst getName]] && $master in {sg13g2_mux2_2 sg13g2_slgcp_1} } {
    lappend clock_cells $inst
  }
}
if { [llength $clock_cells] != 7 } {
  utl::error FLW 943 "Expected five group muxes, the register clock mux and the shift gate, found [llength $clock_cells]"
}
set clock_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_cells]

set west [[[$block findInst u_way0] getBBox] xMax]
set east [[[$block findInst u_way2] getBBox] xMin]
set south [[[$block findInst u_way1] getBBox] yMax]
set north [[[$block findInst u_way0] getBBox] yMin]
set centre_x [expr { ($west + $east) / 2 }]
set centre_y [expr { ($south + $north) / 2 }]

# Rows nearest the centre line, and the sites that tap cells already hold
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] > $centre_x || [$box xMax] < $centre_x } {
    continue
  }
  lappend rows [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) }] $row]
}
set rows [lsort -integer -index 0 $rows]
set index 0
foreach inst $clock_cells {
  set row [lindex $rows $index 1]
  incr index
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr { [$box xMin] + (($centre_x - [$box xMin]) / $site_w) * $site_w }]
  set free 0
  while { !$free } {
    set free 1
    foreach other [$block getInsts] {
      if { [$other getPlacementStatus] ni {FIRM LOCKED COVER} || $other eq $inst } {
        continue
      }
      set other_box [$other getBBox]
      if { [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
           [$other_box xMin] < $x + $width && [$other_box xMax] > $x } {
        set free 0
        set x [expr { $x + $site_w }]
        break
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}
utl::info FLW 944 "[llength $clock_cells] clock muxes and gates at the spine's centre"
