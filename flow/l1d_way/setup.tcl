# Partition outline from the synthesized netlist

# The width is the SRAM row, the height two rows plus a logic band. The
# band holds the cells, which scan, the clock tree and timing repair grow by
# about a third, at 60%, and at least the spine-edge pins at one track
# (0.42 um) each, half of them either side of the middle.
set growth 1.30
set band_density 0.60
set sram_gap 9.6
set band_halo 12.6
set margin_x 4.8
set margin_y 3.78
set site_w 0.48
set row_h 3.78

set block [ord::get_db_block]

set pin_pitch 0.42
set spine_pins 0
foreach bterm [$block getBTerms] {
  if { ![string match ft_o2s_in* [$bterm getName]] && ![string match ft_s2o_out* [$bterm getName]] } {
    incr spine_pins
  }
}

set cell_area 0.0
set row_w 0.0
set sram_h 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set w [ord::dbu_to_microns [$master getWidth]]
  set h [ord::dbu_to_microns [$master getHeight]]
  if { [$master isBlock] } {
    if { [string match *_512x* [$master getName]] && [string match *u_even_* [$inst getName]] } {
      set row_w [expr { $row_w + $w }]
      set sram_h [expr { max($sram_h, $h) }]
    }
  } else {
    set cell_area [expr { $cell_area + $w * $h }]
  }
}
if { $row_w == 0.0 } {
  utl::error FLW 901 "No even-bank SRAMs found to size the partition"
}

set core_w [expr { $row_w + $sram_gap }]
set core_w [expr { ceil($core_w / $site_w) * $site_w }]
set band_h [expr { 2 * $band_halo + $cell_area * $growth / $band_density / $core_w }]
set pin_band_h [expr { 2 * ($band_halo + (ceil($spine_pins * 0.55) + 4) * $pin_pitch) }]
set band_h [expr { max($band_h, $pin_band_h) }]
set core_h [expr { 2 * $sram_h + $band_h }]
set core_h [expr { ceil($core_h / $row_h) * $row_h }]
set die_w [expr { $core_w + 2 * $margin_x }]
set die_h [expr { $core_h + 2 * $margin_y }]

# A fixed outline, once frozen, overrides the estimate
if { [info exists ::env(WAY_OUTLINE)] && $::env(WAY_OUTLINE) ne "" } {
  lassign $::env(WAY_OUTLINE) die_w die_h
}

set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $die_w - $margin_x }] [expr { $die_h - $margin_y }]]

puts [format "Partition outline: cells %.0f um2, %d spine pins, band %.1f um, die %.2f x %.2f um" \
  $cell_area $spine_pins $band_h $die_w $die_h]
