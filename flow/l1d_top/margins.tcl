# Routing keep-outs beside the partitions
# Global routing would send spine nets round the partitions through the
# die's margins and the partition channel, where each partition's abstract
# leaves 3.56 um free at its top and bottom edges. Outside the spine those
# bands carry only the register port's east-edge pins on Metal3.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set spine_x0 [[[$block findInst u_way0] getBBox] xMax]
set spine_x1 [[[$block findInst u_way2] getBBox] xMin]
set south_y1 [expr { [[[$block findInst u_way1] getBBox] yMin] + round(3.56 * $dbu) }]
set channel_y0 [expr { [[[$block findInst u_way1] getBBox] yMax] - round(3.56 * $dbu) }]
set channel_y1 [expr { [[[$block findInst u_way0] getBBox] yMin] + round(3.56 * $dbu) }]
set north_y0 [expr { [[[$block findInst u_way0] getBBox] yMax] - round(3.56 * $dbu) }]
set bands {}
foreach {x0 x1} [list [$die xMin] $spine_x0 $spine_x1 [$die xMax]] {
  lappend bands [list $x0 [$die yMin] $x1 $south_y1 all]
  lappend bands [list $x0 $north_y0 $x1 [$die yMax] all]
}
lappend bands [list [$die xMin] $channel_y0 $spine_x0 $channel_y1 all]
lappend bands [list $spine_x1 $channel_y0 [$die xMax] $channel_y1 no_metal3]
set count 0
foreach band $bands {
  lassign $band x0 y0 x1 y1 which
  foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if { $which eq "no_metal3" && $name eq "Metal3" } {
      continue
    }
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    incr count
  }
}
utl::info FLW 970 "$count routing keep-outs beside the partitions"
