# Top floorplan: partition columns, tag SRAMs in the spine, keep-outs, pins and scan flops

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
set tag_centre_gap 80.0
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
# Stacked about the centre line in the middle of the spine, pins facing
# the centre: the inner pair face each other across the tag-check logic,
# and each outer one faces the back of its inner one across a channel.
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
set inner_north [expr { $mid_y + $tag_centre_gap / 2 }]
set inner_south [expr { $mid_y - $tag_centre_gap / 2 - $tag_h }]
set tag_places [list \
  [lindex $tags 0] $inner_north R0 \
  [lindex $tags 1] [expr { $inner_north + $tag_h + $tag_channel }] R0 \
  [lindex $tags 2] $inner_south MX \
  [lindex $tags 3] [expr { $inner_south - $tag_h - $tag_channel }] MX]
foreach {name y orient} $tag_places {
  place_macro -macro_name $name -location [list $tag_x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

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

# Pins
# ls_ and rp_ pass through the partitions' feedthroughs, so each takes the
# height of the partition pin that its net reaches on the outer edge.
set placed {}
set track 0.42
set tied {}
set rp_top 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match ls_* $name] && ![string match rp_* $name] } {
    continue
  }
  set y ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "l1d_way" } {
      set box [$iterm getBBox]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    }
  }
  if { $y eq "" } {
    # rp_rdata bits above the widest register are tied in the top and take no feedthrough
    if { [string match rp_rdata* $name] } {
      lappend tied $name
      continue
    }
    utl::error FLW 932 "Port $name reaches no partition feedthrough"
  }
  set x [expr { [string match ls_* $name] ? 0 : $die_x1 }]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size {1.0 0.3} \
    -force_to_die_boundary
  lappend placed $name
  if { [string match rp_* $name] && $y > $rp_top } {
    set rp_top $y
  }
}
set slot 1
foreach name [lsort -dictionary $tied] {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 [expr { $rp_top + $slot * 1.68 }]] \
    -pin_size {1.0 0.3} -force_to_die_boundary
  lappend placed $name
  incr slot
}

# Register port clock and reset on the east edge at the centre channel
set slot 0
foreach name {reg_clk reg_rst_n} {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 [expr { $mid_y + ($slot - 0.5) * 1.68 }]] \
    -pin_size {1.0 0.3} -force_to_die_boundary
  lappend placed $name
  incr slot
}

# South and north edges of the spine
# The bus interface takes the west half, the icache bus the east half
# beside the tag SRAMs, with the clock, reset and test pins between them.
# Neighbouring pins alternate between Metal2 and Metal4.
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
set spine_mid [expr { ($spine_x0 + $spine_x1) / 2.0 }]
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
  set span [expr { $spine_x1 - $spine_x0 - 20.0 }]
  set step 0.96
  if { [llength $names] * $step > $span } {
    set step 0.48
  }
  if { [llength $names] * $step > $span } {
    utl::error FLW 933 "The spine's $edge edge holds [expr { int($span / 0.48) }] pins, [llength $names] needed"
  }
  if { $edge eq "north" } {
    # Level with the icache bus inputs on the south edge
    set start [expr { $spine_x1 - 10.0 - [llength $names] * $step }]
  } else {
    set start [expr { $spine_mid - [llength $names] * $step / 2.0 }]
  }
  set start [expr { round($start / 0.48) * 0.48 }]
  set y [expr { $edge eq "north" ? $die_y1 : 0 }]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex {Metal2 Metal4} [expr { $index % 2 }]] \
      -location [list [expr { $start + $index * $step }] $y] -pin_size {0.3 1.0} -force_to_die_boundary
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
