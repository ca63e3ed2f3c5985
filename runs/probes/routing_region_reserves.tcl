# Global-route capacity probe (run on the top tree database of commit f156190, not part of the flow):
# reserves only where rows are. Global layer reserves are zero but on Metal3,
# and region reserves give the spine's rows the reserves of flow/l1d_top/routing.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} {Metal2 0.0 Metal3 0.3 Metal4 0.0 Metal5 0.0 TopMetal1 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_x0 [expr { [[[$block findInst u_way0] getBBox] xMax] / double($dbu) }]
set spine_x1 [expr { [[[$block findInst u_way2] getBBox] xMin] / double($dbu) }]
set inner [$block findInst {u_tag_array.g_way\[1\].u_sram.u_macro}]
set tx0 [expr { [[$inner getBBox] xMin] / double($dbu) }]
set tx1 [expr { [[$inner getBBox] xMax] / double($dbu) }]
set ty1 [expr { [[$inner getBBox] yMax] / double($dbu) + 12.6 }]
set die [$block getDieArea]
set y0 [expr { [$die yMin] / double($dbu) }]
set y1 [expr { [$die yMax] / double($dbu) }]
set regions [list [list $spine_x0 $ty1 $spine_x1 $y1] [list $tx0 $y0 $tx1 $ty1]]
foreach region $regions {
  foreach {layer adjustment} {Metal2 0.3 Metal4 0.1 TopMetal1 0.15} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
  puts "PROBE region $region"
}
