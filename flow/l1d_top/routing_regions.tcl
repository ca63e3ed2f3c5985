# Global-route reserves only where rows are
# Read ahead of global routing, after routing.tcl, whose reserves the
# floorplan and placement keep. The vertical layers' reserves apply only to
# the spine north of the south tag SRAMs and to the channel between those
# SRAMs, because the strips beside them hold no rows and carry some 600 port
# nets north. Region reserves on the horizontal layers make the router
# misread Metal3's capacity (GRT-0114), so Metal3 keeps its reserve
# everywhere and Metal5 has none.
foreach {layer adjustment} {Metal2 0.0 Metal3 0.3 Metal4 0.0 Metal5 0.0 TopMetal1 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_x0 [expr { [[[$block findInst u_way0] getBBox] xMax] / double($dbu) }]
set spine_x1 [expr { [[[$block findInst u_way2] getBBox] xMin] / double($dbu) }]
set inner [$block findInst {u_tag_array.g_way\[1\].u_sram.u_macro}]
if { $inner eq "NULL" } {
  utl::error FLW 987 "Inner south tag SRAM not found"
}
set tag_x0 [expr { [[$inner getBBox] xMin] / double($dbu) }]
set tag_x1 [expr { [[$inner getBBox] xMax] / double($dbu) }]
set strip_y1 [expr { [[$inner getBBox] yMax] / double($dbu) + 12.6 }]
set die [$block getDieArea]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
foreach region [list [list $spine_x0 $strip_y1 $spine_x1 $die_y1] [list $tag_x0 $die_y0 $tag_x1 $strip_y1]] {
  foreach {layer adjustment} {Metal2 0.3 Metal4 0.1 TopMetal1 0.15} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
# The spine's region reaches the die's north edge, where the last row of
# global-route cells has no vertical edge above it. Reducing those edges on
# Metal2 and Metal4 gives the router's capacity underflow warnings
# (GRT-0114). The edges lead nowhere and no route uses them, so the
# warnings are harmless and the region stays whole.
utl::info FLW 988 "Global-route reserves of the vertical layers only over the spine's rows"
