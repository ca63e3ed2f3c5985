# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set mid_y [expr { round(($core_y0 + $core_y1) / 2.0 / 3.78) * 3.78 }]
set channel 20.0
set partition_halo 5.0
set tag_channel 40.0
set tag_halo 12.6

# Partition columns
# West column in R0, east column mirrored (MY) so that every partition's
# pin edge faces the spine. The two rows meet at the centre line across a
# channel that the load/store port does not need to cross.
set way_places {
  u_way0 west north R0
  u_way1 west south R0
  u_way2 east north MY
  u_way3 east south MY
}
foreach {name column row orient} $way_places {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 930 "No partition $name"
  }
  set way_w [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set way_h [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  set x [expr { $column eq "west" ? $core_x0 : $core_x1 - $way_w }]
  set y [expr { $row eq "north" ? $mid_y + $channel / 2 : $mid_y - $channel / 2 - $way_h }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set spine_x0 [expr { $core_x0 + $way_w }]
set spine_x1 [expr { $core_x1 - $way_w }]

# Tag SRAMs
# Two at each end of the spine, pins facing the centre. A tag SRAM blocks
# Metal1 to Metal4 over 416 of the spine's 600 um, and the nets between
# the north and south halves (some 1,800) need the full width of the
# centre, so the SRAMs stay out of it. The north partitions' ways take the
# north end. Each outer SRAM faces the back of its inner one across a
# channel that holds its pin register.
set tags {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend tags [$inst getName]
  }
}
set tags [lsort -dictionary $tags]
if { [llength $tags] != 4 } {
  utl::error FLW 931 "Expected four tag SRAMs, found [llength $tags]"
}
set tag_master [[$block findInst [lindex $tags 0]] getMaster]
set tag_w [expr { [$tag_master getWidth] / double($dbu) }]
set tag_h [expr { [$tag_master getHeight] / double($dbu) }]
set tag_x [expr { round((($spine_x0 + $spine_x1 - $tag_w) / 2.0) / 0.48) * 0.48 }]
set row_h 3.78
set outer_north [expr { $core_y0 + floor(($core_y1 - $tag_h - $core_y0) / $row_h) * $row_h }]
set outer_south $core_y0
# A tag SRAM's signal pins are 0.26 um tall at its pin edge. Mirrored
# (MX), that edge is its top, 118.78 um above the origin, which on the
# rows' grid falls between two horizontal tracks (0.42 um pitch), and
# detailed routing then finds no on-grid access to the pins (DRT-0418).
# Each mirrored SRAM therefore moves up by the least amount that puts a
# track through the middle of its pins.
set track_y 0.42
set pin_box [[lindex [[$tag_master findMTerm {A_ADDR[0]}] getMPins] 0] getBBox]
set pin_mid [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
proc l1d_pin_edge_shift { y tag_h pin_mid track_y dbu } {
  set centre [expr { $y + $tag_h - $pin_mid }]
  set shift [expr { ceil($centre / $track_y - 1e-6) * $track_y - $centre }]
  return [expr { round($shift * $dbu) / double($dbu) }]
}
set inner_south [expr { $outer_south + $tag_h + $tag_channel }]
set inner_shift [l1d_pin_edge_shift $inner_south $tag_h $pin_mid $track_y $dbu]
set outer_shift [l1d_pin_edge_shift $outer_south $tag_h $pin_mid $track_y $dbu]
utl::info FLW 948 "South tag SRAMs moved up by $inner_shift um (inner) and $outer_shift um (outer) to the track grid"
set tag_places [list \
  [lindex $tags 0] [expr { $outer_north - $tag_channel - $tag_h }] R0 \
  [lindex $tags 2] $outer_north R0 \
  [lindex $tags 1] [expr { $inner_south + $inner_shift }] MX \
  [lindex $tags 3] [expr { $outer_south + $outer_shift }] MX]
foreach {name y orient} $tag_places {
  place_macro -macro_name $name -location [list $tag_x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set tag_x1 [expr { $tag_x + $tag_w }]

# Keep-outs
# A halo round each partition, the channels between them, and the strip
# in front of each tag SRAM's pins.
set keepouts {}
foreach {name column row orient} $way_places {
  set box [[$block findInst $name] getBBox]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set x1 [expr { [$box xMax] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  set h $partition_halo
  foreach strip [list \
    [list [expr { $x0 - $h }] [expr { $y0 - $h }] [expr { $x1 + $h }] $y0] \
    [list [expr { $x0 - $h }] $y1 [expr { $x1 + $h }] [expr { $y1 + $h }]] \
    [list [expr { $x0 - $h }] $y0 $x0 $y1] \
    [list $x1 $y0 [expr { $x1 + $h }] $y1]] {
    lassign $strip sx0 sy0 sx1 sy1
    set sx0 [expr { max($sx0, $core_x0) }]
    set sy0 [expr { max($sy0, $core_y0) }]
    set sx1 [expr { min($sx1, $core_x1) }]
    set sy1 [expr { min($sy1, $core_y1) }]
    if { $sx1 > $sx0 && $sy1 > $sy0 } {
      lappend keepouts [list $sx0 $sy0 $sx1 $sy1]
    }
  }
}
foreach {name y orient} $tag_places {
  set box [[$block findInst $name] getBBox]
  if { $orient eq "R0" } {
    set y0 [expr { [$box yMin] / double($dbu) - $tag_halo }]
  } else {
    set y0 [expr { [$box yMax] / double($dbu) }]
  }
  lappend keepouts [list [expr { [$box xMin] / double($dbu) }] $y0 \
    [expr { [$box xMax] / double($dbu) }] [expr { $y0 + $tag_halo }]]
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
}

# Strips beside the tag SRAMs
# The south strips carry the bus interface, the icache bus and the test
# pins past the SRAMs, some 600 nets in 170 um. They keep no rows, since
# each rail's via stack up to a TopMetal1 strap blocks Metal2 to Metal5
# tracks. The north strips carry only the icache bus outputs and the outer
# SRAM's nets, so they keep their rows, which take about 50,000 um2 of
# cells off the spine, too dense to route without them. The two rows along
# the core's edge stay whole, for the south pins' port buffers.
#
# Where the strips open into the spine, north of the inner SRAM and into
# the channel between the two, their nets turn towards the centre. Cells at
# those mouths would take the tracks of the turns, so the rows stop 20 um
# short of the SRAMs' sides up to six rows above the strips.
set strip_top [expr { $outer_south + 2 * $tag_h + $tag_channel + $tag_halo }]
set port_rows_top [expr { $core_y0 + 2 * $row_h }]
set mouth_w 20.0
set mouth_top [expr { $strip_top + 6 * $row_h }]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > round($mouth_top * $dbu) || [$box yMax] <= round($port_rows_top * $dbu) } {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set row_x0 [expr { max([$box xMin], round(($tag_x + $mouth_w) * $dbu)) }]
  set row_x1 [expr { min([$box xMax], round(($tag_x1 - $mouth_w) * $dbu)) }]
  set x0 [expr { int(ceil(($row_x0 - [$box xMin]) / double($site_w))) * $site_w + [$box xMin] }]
  set sites [expr { int(floor(($row_x1 - $x0) / double($site_w))) }]
  if { $sites <= 0 } {
    odb::dbRow_destroy $row
    continue
  }
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $origin_y $orient HORIZONTAL $sites $site_w
  incr strip_rows
}
utl::info FLW 947 "$strip_rows rows beside the south tag SRAMs and at the strips' mouths trimmed"

# Channel rows
# Rows in the channel between the partition rows hold no cells that the
# design needs outside the spine, and with no TopMetal1 strap above them
# the grid generator joins their rails by a TopMetal2 strap that breaks
# TM2.bR beside the regular ones. The rows keep only their spine part.
set channel_y0 [expr { [[[$block findInst u_way1] getBBox] yMax] / double($dbu) }]
set channel_y1 [expr { [[[$block findInst u_way0] getBBox] yMin] / double($dbu) }]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  if { $y0 < $channel_y0 - 0.01 || $y1 > $channel_y1 + 0.01 } {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set x0 [expr { int(ceil(($spine_x0 * $dbu - [$box xMin]) / double($site_w))) * $site_w + [$box xMin] }]
  set sites [expr { int(floor(($spine_x1 * $dbu - $x0) / double($site_w))) }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $origin_y $orient HORIZONTAL $sites $site_w
  incr trimmed
}
utl::info FLW 938 "$trimmed channel rows trimmed to the spine"

# Pins
# ls_ and rp_ pass through the partitions' feedthroughs, so each takes the
# height of the partition pin that its net reaches on the outer edge. A
# port that also drives spare feedthroughs takes its own bit's pin, the
# lowest of them.
set placed {}
set tied {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match ls_* $name] && ![string match rp_* $name] } {
    continue
  }
  set partition_pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "l1d_way" } {
      lappend partition_pins [list [[$iterm getMTerm] getName] $iterm]
    }
  }
  if { [llength $partition_pins] == 0 } {
    # rp_rdata bits above the widest register are tied in the top
    if { [string match rp_rdata* $name] } {
      lappend tied $name
      continue
    }
    utl::error FLW 932 "Port $name reaches no partition feedthrough"
  }
  set iterm [lindex [lsort -dictionary -index 0 $partition_pins] 0 1]
  set box [$iterm getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x [expr { [string match ls_* $name] ? 0 : $die_x1 }]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size {1.0 0.3} \
    -force_to_die_boundary
  lappend placed $name
}

# The feedthrough ports' nets stay as they are, with neither port buffers
# nor repair, since a buffer of the top's own could sit only in the spine.
foreach name $placed {
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}

# Register port clock and reset, and the tied read bits, on the east edge
# in the centre channel, which the top can route along to the spine
set slot 0
set channel_pins [concat {reg_clk reg_rst_n} [lsort -dictionary $tied]]
foreach name $channel_pins {
  set y [expr { $mid_y + ($slot - ([llength $channel_pins] - 1) / 2.0) * 1.68 }]
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $y] \
    -pin_size {1.0 0.3} -force_to_die_boundary
  lappend placed $name
  incr slot
}

# South and north edges of the spine
# Only the strips beside the tag SRAMs are open, so the pins fill them
# from west to east: the bus interface, then the clock, reset and test
# pins, then the icache bus. Pins alternate between Metal2 and Metal4, and
# each layer's pins are spread over the 0.48 um track grid on their own,
# so two neighbours may share a track on different layers. Pins are the
# layers' minimum width, so that pins on neighbouring tracks keep their
# spacing.
set bterm_names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend bterm_names [$bterm getName]
  }
}
set bterm_names [lsort -dictionary $bterm_names]
set edge_plans {
  south {bus_* clk rst_n test_mode scan_* icf_in_*}
  north {icf_out_*}
}
set track_x 0.48
set strip_slots {}
foreach {x0 x1} [list [expr { $spine_x0 + $partition_halo + 2.0 }] [expr { $tag_x - 2.0 }] \
  [expr { $tag_x1 + 2.0 }] [expr { $spine_x1 - $partition_halo - 2.0 }]] {
  for {set x [expr { ceil($x0 / $track_x) * $track_x }]} {$x <= $x1} {set x [expr { $x + $track_x }]} {
    lappend strip_slots $x
  }
}
foreach {edge patterns} $edge_plans {
  set names {}
  foreach pattern $patterns {
    foreach name $bterm_names {
      if { [string match $pattern $name] && [lsearch -exact $placed $name] < 0 } {
        lappend names $name
        lappend placed $name
      }
    }
  }
  set count [llength $names]
  if { $count > 2 * [llength $strip_slots] } {
    utl::error FLW 933 "The spine's $edge edge holds [expr { 2 * [llength $strip_slots] }] pins, $count needed"
  }
  if { $edge eq "north" } {
    # Level with the icache bus inputs at the east end of the south edge
    set slots [lrange $strip_slots end-[expr { $count - 1 }] end]
    set spread 2.0
    set first {0 1}
  } else {
    set slots $strip_slots
    set per_layer [expr { ($count + 1) / 2 }]
    set spread [expr { double([llength $slots] - 1) / max(1, $per_layer - 1) }]
    set first {0 0}
  }
  set y [expr { $edge eq "north" ? $die_y1 : 0 }]
  set index 0
  foreach name $names {
    set layer_index [expr { $index % 2 }]
    set slot [expr { [lindex $first $layer_index] + int(round(($index / 2) * $spread)) }]
    set slot [expr { min($slot, [llength $slots] - 1) }]
    place_pin -pin_name $name -layer [lindex {Metal2 Metal4} $layer_index] \
      -location [list [lindex $slots $slot] $y] -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

foreach name $bterm_names {
  if { [lsearch -exact $placed $name] < 0 } {
    utl::error FLW 934 "Port $name has no place in the pin plan"
  }
}
utl::info FLW 935 "Placed [llength $placed] pins"

# Stagger delay line
# The delay cells are buffers by function, so the flow's buffer removal
# would take the line out of the netlist. They keep their cells and sizes.
set delay_cells 0
foreach inst [$block getInsts] {
  if { [string match u_clocking.* [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr delay_cells
  }
}
if { $delay_cells == 0 } {
  utl::error FLW 936 "No delay cells in the stagger line"
}
utl::info FLW 937 "$delay_cells delay cells held in the stagger line"

# Scan flops
# Swapped before the power grid, where scan_replace still works. The
# chains through the partitions are stitched by the scan flow.
scan_replace
