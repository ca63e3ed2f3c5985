# Utilization, partition channels and outline of the placed block
#
#   FLOORPLAN_TOP_ODB=build/l1d_top/final.odb FLOORPLAN_PARTITION_ODB=build/l1d_way/final.odb \
#     openroad -no_init -exit scripts/floorplan_metrics.tcl

set channel_limit 30.0
set utilization_target 54.0
set aspect_target 1.5

foreach name {FLOORPLAN_TOP_ODB FLOORPLAN_PARTITION_ODB} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL floorplan: $name names no readable database"
    exit 1
  }
}

read_db $::env(FLOORPLAN_TOP_ODB)
set top [ord::get_db_block]
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(FLOORPLAN_PARTITION_ODB)
set partition [[$partition_db getChip] getBlock]
set partition_name [$partition getName]

proc um { value } {
  return [expr { $value / double([$::top getDbUnitsPerMicron]) }]
}

proc box_area { box } {
  return [expr { [um [$box dx]] * [um [$box dy]] }]
}

# Placed area of one level
# Fillers, decaps and taps hold no logic and are left out. Antenna diodes
# stay in, since they take sites like any other cell.
proc level_area { block partition_name } {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 srams 0 sram_area 0.0 partitions {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    if { [$master getName] eq $partition_name } {
      dict lappend figures partitions $inst
    } elseif { [$master isBlock] } {
      dict incr figures srams
      dict set figures sram_area [expr { [dict get $figures sram_area] + $area }]
    } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]] } {
      dict incr figures cells
      dict set figures cell_area [expr { [dict get $figures cell_area] + $area }]
    }
  }
  return $figures
}

set failures {}
set top_figures [level_area $top $partition_name]
set partition_figures [level_area $partition $partition_name]
set partitions [dict get $top_figures partitions]
if { [llength $partitions] == 0 } {
  puts "FAIL floorplan: no instance of $partition_name in [$top getName]"
  exit 1
}

# Abstract against the partition's own outline
set partition_die [$partition getDieArea]
set abstract [[lindex $partitions 0] getMaster]
if { [$abstract getWidth] != [$partition_die dx] || [$abstract getHeight] != [$partition_die dy] } {
  lappend failures [format "abstract %.2f x %.2f um differs from the partition's die %.2f x %.2f um" \
    [um [$abstract getWidth]] [um [$abstract getHeight]] [um [$partition_die dx]] [um [$partition_die dy]]]
}

# Utilization
set top_core [$top getCoreArea]
set top_core_area [box_area $top_core]
set partition_core_area [box_area [$partition getCoreArea]]
set footprint 0.0
foreach inst $partitions {
  set box [$inst getBBox]
  set x0 [expr { max([$box xMin], [$top_core xMin]) }]
  set y0 [expr { max([$box yMin], [$top_core yMin]) }]
  set x1 [expr { min([$box xMax], [$top_core xMax]) }]
  set y1 [expr { min([$box yMax], [$top_core yMax]) }]
  if { $x1 > $x0 && $y1 > $y0 } {
    set footprint [expr { $footprint + [um [expr { $x1 - $x0 }]] * [um [expr { $y1 - $y0 }]] }]
  }
}
set copies [llength $partitions]
dict with partition_figures {
  set partition_cells $cells
  set partition_cell_area $cell_area
  set partition_srams $srams
  set partition_sram_area $sram_area
}
dict with top_figures {
  set top_cells $cells
  set top_cell_area $cell_area
  set top_srams $srams
  set top_sram_area $sram_area
}
set partition_utilization [expr { 100.0 * ($partition_cell_area + $partition_sram_area) / $partition_core_area }]
set spine_area [expr { $top_core_area - $footprint }]
set top_utilization [expr { 100.0 * ($top_cell_area + $top_sram_area) / $spine_area }]
set block_cells [expr { $top_cells + $copies * $partition_cells }]
set block_cell_area [expr { $top_cell_area + $copies * $partition_cell_area }]
set block_srams [expr { $top_srams + $copies * $partition_srams }]
set block_sram_area [expr { $top_sram_area + $copies * $partition_sram_area }]
set block_utilization [expr { 100.0 * ($block_cell_area + $block_sram_area) / $top_core_area }]

puts [format "%-22s %6s %12s %6s %12s %12s %8s" level cells "cells um2" SRAMs "SRAMs um2" "core um2" util]
puts [format "%-22s %6d %12.0f %6d %12.0f %12.0f %7.1f%%" "$partition_name (each)" $partition_cells \
  $partition_cell_area $partition_srams $partition_sram_area $partition_core_area $partition_utilization]
puts [format "%-22s %6d %12.0f %6d %12.0f %12.0f %7.1f%%" "[$top getName] own" $top_cells \
  $top_cell_area $top_srams $top_sram_area $spine_area $top_utilization]
puts [format "%-22s %6d %12.0f %6d %12.0f %12.0f %7.1f%%  target %.0f%%" "block" $block_cells \
  $block_cell_area $block_srams $block_sram_area $top_core_area $block_utilization $utilization_target]
puts "The top's own figure is over its core less the partitions' footprint."

# Outline
set die [$top getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
puts [format "die %.2f x %.2f um, aspect %.3f (target %.3f), core %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] $aspect $aspect_target [um [$top_core dx]] [um [$top_core dy]]]

# Overlaps and core
set macros {}
foreach inst [$top getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $partitions {
  set box [$inst getBBox]
  if { [$box xMin] < [$top_core xMin] || [$box yMin] < [$top_core yMin] ||
       [$box xMax] > [$top_core xMax] || [$box yMax] > [$top_core yMax] } {
    lappend failures "[$inst getName] reaches outside the core"
  }
  foreach other $macros {
    if { $other eq $inst || ([lsearch $partitions $other] >= 0 && [$other getName] < [$inst getName]) } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Channels
# Partitions stacked in a column face each other across a channel, and
# partitions side by side face each other across the spine. Only the nearest
# partition in each direction counts, and the core edge where there is none.
puts [format "%-26s %10s %10s" gap "width um" limit]
foreach inst $partitions {
  set box [$inst getBBox]
  set gaps [dict create \
    north [expr { [$top_core yMax] - [$box yMax] }] south [expr { [$box yMin] - [$top_core yMin] }] \
    east [expr { [$top_core xMax] - [$box xMax] }] west [expr { [$box xMin] - [$top_core xMin] }]]
  set faces [dict create north core south core east core west core]
  foreach other $partitions {
    if { $other eq $inst } {
      continue
    }
    set other_box [$other getBBox]
    set beside_x [expr { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] }]
    set beside_y [expr { [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] }]
    set candidates {}
    if { $beside_x } {
      lappend candidates north [expr { [$other_box yMin] - [$box yMax] }] south [expr { [$box yMin] - [$other_box yMax] }]
    }
    if { $beside_y } {
      lappend candidates east [expr { [$other_box xMin] - [$box xMax] }] west [expr { [$box xMin] - [$other_box xMax] }]
    }
    foreach {side gap} $candidates {
      if { $gap >= 0 && $gap <= [dict get $gaps $side] } {
        dict set gaps $side $gap
        dict set faces $side $other
      }
    }
  }
  foreach side {north south east west} {
    set face [dict get $faces $side]
    set width [um [dict get $gaps $side]]
    if { $face eq "core" } {
      puts [format "%-26s %10.2f %10s" "[$inst getName] $side to core edge" $width -]
    } elseif { $side in {north east} } {
      # each pair once, from its south or west member
      set pair "[$inst getName]-[$face getName]"
      if { $side eq "north" } {
        set ok [expr { $width <= $channel_limit }]
        puts [format "%-26s %10.2f %10.1f%s" "channel $pair" $width $channel_limit [expr { $ok ? "" : "  over" }]]
        if { !$ok } {
          lappend failures [format "channel %s is %.2f um, over %.0f um" $pair $width $channel_limit]
        }
      } else {
        puts [format "%-26s %10.2f %10s" "spine $pair" $width -]
      }
    }
  }
}

if { [llength $failures] > 0 } {
  puts [format "FAIL floorplan: %s, block utilization %.1f%%" [join $failures {; }] $block_utilization]
  exit 1
}
puts [format "PASS floorplan: block utilization %.1f%% (target %.0f%%), aspect %.3f, channels within %.0f um, no overlap" \
  $block_utilization $utilization_target $aspect $channel_limit]
