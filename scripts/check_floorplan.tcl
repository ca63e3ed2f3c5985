# Floorplan and scan check of a placed database against the plan
#
#   CHECK_ODB=build/l1d_way/placed.odb CHECK_DESIGN=l1d_way openroad -exit scripts/check_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set design $::env(CHECK_DESIGN)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
set passes 0
proc verdict { ok message } {
  if { $ok } {
    incr ::passes
    puts "pass  $message"
  } else {
    incr ::failures
    puts "FAIL  $message"
  }
}
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Plan per level
# Pin edges by port prefix, the channel and keep-out widths, and the
# scan chains that each level must end up with.
set keepout 10.0
if { $design eq "l1d_way" } {
  set sides {
    west {ft_o2s_in* ft_s2o_out*}
    east {acc_* rd_* bist_* clk rst_n scan_* test_mode ft_o2s_out* ft_s2o_in*}
  }
  set middle_pins {rd_even_nz rd_even_ue rd_odd_nz rd_odd_ue}
  set chains 2
} elseif { $design eq "l1d_top" } {
  set sides {
    west {ls_*}
    east {rp_* reg_clk reg_rst_n}
    south {bus_* icf_in_* test_mode scan_* clk rst_n}
    north {icf_out_*}
  }
  set middle_pins {}
  set chains 10
} else {
  error "No floorplan plan for $design"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_mid_x [um [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set die_mid_y [um [expr { ([$die yMin] + [$die yMax]) / 2 }]]

# Utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
puts [format "report die %.2f x %.2f um, core %.0f um2, %d cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] $core_area $cells $cell_area $macro_area \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Macro orientation
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] > 0 }] "macros found: [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set mid_x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set mid_y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { [string match u_even_* $name] } {
    verdict [expr { $orient eq "R0" && $mid_y > $die_mid_y }] "$name in the north row in R0 (is $orient)"
  } elseif { [string match u_odd_* $name] } {
    verdict [expr { $orient eq "MX" && $mid_y < $die_mid_y }] "$name in the south row in MX (is $orient)"
  } elseif { [string match {u_way[01]} $name] } {
    verdict [expr { $orient eq "R0" && $mid_x < $die_mid_x }] "$name in the west column in R0 (is $orient)"
  } elseif { [string match {u_way[23]} $name] } {
    verdict [expr { $orient eq "MY" && $mid_x > $die_mid_x }] "$name in the east column in MY (is $orient)"
  } elseif { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    # Tag SRAMs face the centre line: R0 above it, MX below
    set expected [expr { $mid_y > $die_mid_y ? "R0" : "MX" }]
    verdict [expr { $orient eq $expected }] "$name faces the centre line in $expected (is $orient)"
  } else {
    verdict 0 "$name has no place in the plan"
  }
}

# Partition channels
if { $design eq "l1d_top" } {
  foreach {upper lower} {u_way0 u_way1 u_way2 u_way3} {
    set a [$block findInst $upper]
    set b [$block findInst $lower]
    if { $a eq "NULL" || $b eq "NULL" } {
      verdict 0 "partitions $upper and $lower present"
      continue
    }
    set channel [um [expr { [[$a getBBox] yMin] - [[$b getBBox] yMax] }]]
    verdict [expr { $channel >= 0.0 && $channel <= 30.0 }] [format "channel %s-%s %.1f um (at most 30)" $upper $lower $channel]
  }
}

# Keep-outs
# No cell in front of an SRAM's pins: they are on the bottom edge in R0
# and MY, on the top edge in MX and R180.
foreach inst $macros {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MY} } {
    set strip [list [$box xMin] [expr { [$box yMin] - round($keepout * $dbu) }] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + round($keepout * $dbu) }]]
  }
  lassign $strip x0 y0 x1 y1
  set intruders 0
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] } {
      continue
    }
    set cell [$other getBBox]
    if { [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1 } {
      incr intruders
    }
  }
  verdict [expr { $intruders == 0 }] "[$inst getName] pin keep-out of $keepout um holds $intruders cells"
}

# Pin sides
set edge_of [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge none
  if { [$box xMax] >= [$die xMax] } {
    set edge east
  } elseif { [$box xMin] <= [$die xMin] } {
    set edge west
  } elseif { [$box yMax] >= [$die yMax] } {
    set edge north
  } elseif { [$box yMin] <= [$die yMin] } {
    set edge south
  }
  dict set edge_of [$bterm getName] $edge
}
set misplaced {}
set unplanned {}
dict for {name edge} $edge_of {
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { $expected eq "" && [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  if { $expected eq "" } {
    lappend unplanned $name
  } elseif { $edge ne $expected } {
    lappend misplaced "$name ($edge, not $expected)"
  }
}
verdict [expr { [llength $unplanned] == 0 }] "every port has a planned edge [lrange $unplanned 0 4]"
verdict [expr { [llength $misplaced] == 0 }] \
  "[dict size $edge_of] ports on their edges, [llength $misplaced] not [lrange $misplaced 0 4]"

# The syndrome flags sit in the middle 5% of the spine edge
foreach name $middle_pins {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set offset [expr { abs([um [expr { ([$box yMin] + [$box yMax]) / 2 }]] - $die_mid_y) }]
  verdict [expr { $offset <= 0.025 * [um [$die dy]] }] [format "%s %.1f um from the middle of the edge" $name $offset]
}

# Routing layers
# The flow's settings against the specification's layer limits.
set limits [open $root/signoff/$design.limits.toml]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limit_text -> top_layer
set supply_layer ""
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limit_text -> supply_layer
set config [open $root/flow/$design/config.mk]
set config_text [read $config]
close $config
set flow_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config_text -> flow_layer
verdict [expr { $flow_layer eq $top_layer }] "flow routes up to $flow_layer, the limit is $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr { [llength $high] == 0 }] "no signal pin above $top_layer [lrange $high 0 4]"
if { $supply_layer ne "" } {
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if { $bterm ne "NULL" } {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    verdict [expr { $layers eq $supply_layer }] "$net pins on $supply_layer (are $layers)"
  }
}

# Scan
# Every flop is a scan flop, and the chains run from scan_in to scan_out.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
verdict [expr { $scan_flops > 0 && $plain_flops == 0 }] "$scan_flops scan flops, $plain_flops without scan"

# A chain runs through scan flops (SCD to Q), the buffers that repair put
# between them, lockup latches (D to Q) and, in the top, partition segments
# (scan_in[j] to scan_out[j] of an l1d_way, counted by their flops).
proc trace_chain { start segments limit } {
  set net $start
  set length 0
  set reached_out 0
  while { $net ne "NULL" && $length <= $limit } {
    set next "NULL"
    set nets [list $net]
    while { [llength $nets] > 0 && $next eq "NULL" } {
      set nets [lassign $nets current]
      foreach out [$current getBTerms] {
        if { [string match scan_out* [$out getName]] } {
          set reached_out 1
        }
      }
      foreach iterm [$current getITerms] {
        set sink [$iterm getInst]
        set sink_master [[$sink getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SCD" } {
          set next [[$sink findITerm Q] getNet]
          incr length
        } elseif { $sink_master eq "l1d_way" && [regexp {^scan_in\[(\d+)\]$} $pin -> segment] } {
          if { $segment >= [llength $segments] } {
            return [list $length 0]
          }
          set next [[$sink findITerm "scan_out\[$segment\]"] getNet]
          incr length [lindex $segments $segment]
        } elseif { [$iterm isInputSignal] && [regexp {^sg13g2_dl[hl]} $sink_master] && $pin eq "D" } {
          lappend nets [[$sink findITerm Q] getNet]
        } elseif { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $sink_master] } {
          set buffered [[$sink findITerm X] getNet]
          if { $buffered ne "NULL" } {
            lappend nets $buffered
          }
        }
      }
    }
    set net $next
  }
  return [list $length $reached_out]
}

# The top's chains run through the partitions' segments, which are read
# from the partition's own database.
set segments {}
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "l1d_way" } {
    incr partitions
  }
}
if { $partitions > 0 } {
  if { ![info exists ::env(CHECK_WAY_ODB)] || ![file readable $::env(CHECK_WAY_ODB)] } {
    error "CHECK_WAY_ODB must name the partition's database, whose scan segments the top's chains run through"
  }
  set way_db [odb::dbDatabase_create]
  odb::read_db $way_db $::env(CHECK_WAY_ODB)
  set way_block [[$way_db getChip] getBlock]
  set way_flops 0
  foreach inst [$way_block getInsts] {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      incr way_flops
    }
  }
  for { set j 0 } { [$way_block findBTerm "scan_in\[$j\]"] ne "NULL" } { incr j } {
    lassign [trace_chain [[$way_block findBTerm "scan_in\[$j\]"] getNet] {} $way_flops] length reached_out
    verdict $reached_out "partition segment $j reaches scan_out\[$j\] through $length flops"
    lappend segments $length
  }
  set scan_flops [expr { $scan_flops + $partitions * $way_flops }]
}

set lengths {}
set stitched 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" } {
    continue
  }
  lassign [trace_chain [$bterm getNet] $segments $scan_flops] length reached_out
  lappend lengths $length
  if { $length > 0 && $reached_out } {
    incr stitched
  }
}
set total [expr [join [concat 0 $lengths] +]]
if { $total == 0 } {
  puts "note  scan chains are not stitched yet"
} else {
  verdict [expr { $stitched == $chains && $total == $scan_flops }] \
    "$stitched of $chains chains stitched, $total of $scan_flops scan flops on them (lengths $lengths)"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr { $longest - $shortest <= max(1, 0.02 * $longest) }] \
    "chain lengths $shortest to $longest, within 2%"
}

puts "$passes passed, $failures failed"
exit [expr { $failures > 0 }]
