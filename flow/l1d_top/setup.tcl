# Top outline from the partitions, the tag SRAMs and the spine's cells

# Two partition columns beside the spine, 3:2 wide. The spine is at least
# a tag SRAM and the icache bus strip wide, and wider if its cells, grown
# by a third for scan, the tree and repair, would pass 55% of the free area.
set aspect 1.5
set growth 1.30
set cell_density 0.55
set bus_strip 80.0
set channel 20.0
set margin 10.08
set site_w 0.48
set row_h 3.78

set block [ord::get_db_block]

set cell_area 0.0
set macro_area 0.0
set way_w 0.0
set way_h 0.0
set tag_w 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set w [ord::dbu_to_microns [$master getWidth]]
  set h [ord::dbu_to_microns [$master getHeight]]
  if { [$master getName] eq "l1d_way" } {
    set way_w $w
    set way_h $h
    set macro_area [expr { $macro_area + $w * $h }]
  } elseif { [$master isBlock] } {
    set tag_w [expr { max($tag_w, $w) }]
    set macro_area [expr { $macro_area + $w * $h }]
  } else {
    set cell_area [expr { $cell_area + $w * $h }]
  }
}
if { $way_w == 0.0 } {
  utl::error FLW 921 "No l1d_way partition found"
}

set need [expr { $macro_area + 2 * $way_w * $channel + $cell_area * $growth / $cell_density }]
set height [expr { sqrt($need / $aspect) }]
set spine_w [expr { max($aspect * $height - 2 * $way_w, $tag_w + $bus_strip) }]
set core_w [expr { 2 * $way_w + $spine_w }]
set core_w [expr { ceil($core_w / $site_w) * $site_w }]
set core_h [expr { max($core_w / $aspect, 2 * $way_h + $channel) }]
set core_h [expr { ceil($core_h / $row_h) * $row_h }]
set die_w [expr { $core_w + 2 * $margin }]
set die_h [expr { $core_h + 2 * $margin }]

if { [info exists ::env(TOP_OUTLINE)] && $::env(TOP_OUTLINE) ne "" } {
  lassign $::env(TOP_OUTLINE) die_w die_h
}

set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]]

puts [format "Top outline: cells %.0f um2, macros %.0f um2, spine %.1f um, die %.2f x %.2f um" \
  $cell_area $macro_area $spine_w $die_w $die_h]
