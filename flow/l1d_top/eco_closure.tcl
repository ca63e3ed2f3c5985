# Closure round of the ECO stage (ECO_REPAIR=closure), sourced by eco.tcl
#
# Flat timing reads paths between a partition's registers and the top worse
# than the partition's timing views, which this stage reads, so the margins
# for those paths are wider.

# The worst setup paths, one an endpoint, for the log
proc eco_worst_paths { count } {
  foreach pe [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    utl::info FLW 869 [format "ECO: setup %.3f ns %s -> %s" [get_property $pe slack] \
      [get_full_name [get_property $pe startpoint]] [get_full_name [get_property $pe endpoint]]]
  }
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  report_checks -path_delay max -to [get_property $worst endpoint] -fields {slew cap fanout} -digits 3
}

# Pins near or over their limits
# A macro pin counts from (1 - margin) of its limit, any other pin only
# over it.
proc eco_check_pins { margin } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4
  set text [sta::redirect_string_end]
  set section ""
  set slew {}
  set cap {}
  set rows 0
  set ports 0
  foreach line [split $text "\n"] {
    if { [regexp {^max slew} $line] } {
      set section slew
    } elseif { [regexp {^max capacitance} $line] } {
      set section cap
    } elseif { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack] } {
      incr rows
      if { $section eq "" } {
        utl::error FLW 870 "ECO: a check line outside a known section: $line"
      }
      # ports are left to the port buffers
      set sta_pin [get_pins -quiet $pin]
      if { [llength $sta_pin] != 1 } {
        incr ports
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
      set macro [[$inst getMaster] isBlock]
      if { $value > $limit || ($macro && $value > (1.0 - $margin) * $limit) } {
        lappend $section $pin
        dict set ::eco_pin_limits $section $pin $limit
      }
    }
  }
  if { $rows == 0 } {
    utl::error FLW 871 "ECO: report_check_types listed no pin"
  }
  utl::info FLW 861 "ECO: [llength [lsort -unique $slew]] pins near or over the slew limit, [llength [lsort -unique $cap]] near or over the load limit, $ports port rows left out"
  return [list [lsort -unique $slew] [lsort -unique $cap]]
}

# Driver sizing for macro input slew
# A top buffer that alone drives a macro input near its slew limit is tried
# at each larger size, and the first that brings the pin under
# (1 - margin) of its limit stays. The net keeps its parasitics, so the new
# slew reads directly. A pin that no size mends is left to eco_electrical.
proc eco_slew_drivers { margin sizes } {
  set ::eco_pin_limits [dict create slew {} cap {}]
  lassign [eco_check_pins $margin] slew_pins
  set resized 0
  foreach name $slew_pins {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [get_property $pin direction] ne "input" || ![[$inst getMaster] isBlock] } {
      continue
    }
    set limit [dict get $::eco_pin_limits slew $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    set at [lsearch -exact $sizes $ref]
    if { $at < 0 } {
      continue
    }
    set before [get_property $pin slew_max]
    set kept ""
    foreach size [lrange $sizes [expr { $at + 1 }] end] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      if { [get_property $pin slew_max] <= (1.0 - $margin) * $limit } {
        set kept $size
        break
      }
    }
    if { $kept eq "" } {
      replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      utl::warn FLW 867 [format "ECO: slew %.3f ns at %s: no size of its driver %s mends it" \
        $before $name [get_full_name $cell]]
      continue
    }
    utl::info FLW 866 [format "ECO: slew %.3f ns at %s: driver %s from %s to %s, %.3f ns" \
      $before $name [get_full_name $cell] $ref $kept [get_property $pin slew_max]]
    incr resized
  }
  utl::info FLW 865 "ECO: $resized drivers of macro inputs resized for slew"
}

# Delay cell ahead of given load pins
# Written in odb, because the clock cells and nets here are dont_touch and
# insert_buffer refuses them.
proc eco_delay_ahead { iterms master_name name location } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 872 "ECO: no cell $master_name"
  }
  set net [[lindex $iterms 0] getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set cell [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  $inner setSigType [$net getSigType]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $inst_held
  }
  foreach iterm [$cell getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $inner
    }
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  $net setDoNotTouch $held
  return $cell
}

# Shift stagger at the lockup latches
# The latches behind u_way0's and u_way1's segments sit in the top on G1's
# clock and take its edge before every register of u_way1, close behind
# G0's latest edge. One delay cell on each of their clock nets drives their
# clock pins.
proc eco_lockup_clock_delay { master group } {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if { ![string match scan_lockup_* [$inst getName]] || ![string match sg13g2_dllrq* [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm GATE_N]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 873 "ECO: lockup latch [$inst getName] has no clock net"
    }
    # Group clock nets carry the mux's name
    if { [string first "g_group\[$group\]" [string map {\\ ""} [[$iterm getNet] getName]]] < 0 } {
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  if { [dict size $by_net] == 0 } {
    utl::error FLW 874 "ECO: no lockup latch scan_lockup_* on group $group's clock"
  }
  set added 0
  dict for {net_name iterms} $by_net {
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set cell [eco_delay_ahead $iterms $master "eco_lockup_delay_$added" [list $x $y]]
    utl::info FLW 875 "ECO: [$cell getName] ($master) ahead of [llength $iterms] lockup latch clock pins on $net_name"
    incr added
  }
}

# Shift stagger in the delay line
# Each item names a delay-line cell and the cell to put ahead of its input,
# which moves every group tapped after that cell later.
proc eco_line_delay { specs } {
  set block [ord::get_db_block]
  set added 0
  foreach {name master} $specs {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if { $inst eq "NULL" } {
      set inst [$block findInst $name]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 876 "ECO: delay-line cell $name not found"
    }
    set iterm [$inst findITerm A]
    set cell [eco_delay_ahead [list $iterm] $master "eco_line_delay_$added" [$inst getLocation]]
    [[$cell findITerm X] getNet] setSigType CLOCK
    utl::info FLW 877 "ECO: [$cell getName] ($master) ahead of $name"
    incr added
  }
}

# Weak drivers of long wires
# Each output pin of a top cell on the worst path of an endpoint under the
# margin, with a slew over ECO_WIRE_SLEW at the slowest corner, gets a
# buffer beside it that drives all its loads.
proc eco_wire_buffers { margin slew_min cell } {
  set names {}
  foreach pe [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $margin] {
    if { ![eco_path_counts $pe] } {
      continue
    }
    foreach pin [[$pe path] pins] {
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst_cell [get_cells -of_objects $pin]
      if { ![string match sg13g2_* [get_property $inst_cell ref_name]] } {
        continue
      }
      if { [get_property $pin slew_max] > $slew_min } {
        lappend names [get_full_name $pin]
      }
    }
  }
  set added 0
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if { [[sta::sta_to_db_net $net] isDoNotTouch] } {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set slew [get_property $pin slew_max]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [eco_pin_location $pin] \
      -buffer_name "eco_wire_buffer_$added" -net_name "eco_wire_net_$added"
    utl::info FLW 878 [format "ECO: %s drove a slew of %.3f ns: eco_wire_buffer_%d (%s) beside it drives its %d loads" \
      $name $slew $added $cell [llength $loads]]
    incr added
  }
  utl::info FLW 879 "ECO: $added buffers beside weak drivers of long wires"
}

# Hold at partition inputs
# Each partition input pin whose hold slack is under the margin, and whose
# setup slack is at least setup_keep, gets a delay cell of its own beside it.
proc eco_partition_hold { margin setup_keep cell } {
  set pins {}
  foreach pe [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin] {
    set pin [[$pe vertex] pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [string match l1d_way [[$inst getMaster] getName]] } {
      lappend pins [get_full_name $pin]
    }
  }
  set added 0
  set left 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $setup < $setup_keep } {
      utl::warn FLW 880 [format "ECO: hold %.3f ns at %s, but setup %.3f ns under %.3f ns; no delay cell" \
        $hold $name $setup $setup_keep]
      incr left
      continue
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [eco_pin_location $pin] \
      -buffer_name "eco_hold_delay_$added" -net_name "eco_hold_net_$added"
    utl::info FLW 881 [format "ECO: hold %.3f ns, setup %.3f ns at %s: eco_hold_delay_%d (%s) ahead of it" \
      $hold $setup $name $added $cell]
    incr added
  }
  utl::info FLW 882 "ECO: $added delay cells ahead of partition inputs under $margin ns of hold, $left left"
}

# Static IR drop by moving the hottest cells off the hottest rail segments
# The power table (instance and watts, one a line) is the scaled table of
# the function workload from make ir-scaled on the input layout, and the
# feed points are its taps. A rail's drop peaks where cells that draw most
# share a stretch of Metal1 rail between two via columns, or one that ends
# at a partition beyond the last column. Around each instance over the
# target, the movable cells that share its rails (its row and the rows next
# to it, within ECO_IR_WINDOW_UM) are taken hottest first, at most two a
# place and round, and each moves to the spot within the window, at least
# two rows away, whose instances read the least drop. A movable cell is a
# standard cell of the top, placed, not dont_touch, on no clock net, with
# at least ECO_IR_SLACK ns of setup slack and 0.05 ns of hold slack at every
# pin. The moved cells are legalized with the others locked, and the grid
# is solved again, up to ECO_IR_ROUNDS times.
proc eco_ir_powers { file } {
  set block [ord::get_db_block]
  set powers [dict create]
  set absent 0
  set table [open $file]
  while { [gets $table line] >= 0 } {
    lassign [split $line \t] name watts
    if { $name eq "" } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      # fillers are out during the stage, and earlier edits of the same
      # session may have taken a cell out
      incr absent
      continue
    }
    dict set powers [$inst getName] $watts
  }
  close $table
  if { [dict size $powers] == 0 } {
    utl::error FLW 884 "ECO: the power table $file is empty"
  }
  utl::info FLW 883 "ECO: power table $file: [dict size $powers] instances, $absent not in the layout"
  return $powers
}

# Rail solve with the grid script of make ir-scaled
# Both rails are solved in sessions of their own on a copy of the present
# database, so the figures are that script's. Returns rail, instance and
# {x y drop_mV}.
proc eco_ir_solve { powers taps_vdd taps_vss volts } {
  set dir $::env(RESULTS_DIR)/eco_ir
  file mkdir $dir
  set powers_file $dir/powers.tsv
  set table [open $powers_file w]
  dict for {name watts} $powers {
    puts $table "$name\t$watts"
  }
  close $table
  global_connect
  write_db $dir/layout.odb
  set script [file join [file dirname $::env(PDN_TCL)] .. .. scripts ir_scaled_grid.tcl]
  set sessions {}
  foreach rail {VDD VSS} taps [list $taps_vdd $taps_vss] {
    set ::env(IR_ODB) $dir/layout.odb
    set ::env(IR_NET) $rail
    set ::env(IR_VOLTS) $volts
    set ::env(IR_POWERS) $powers_file
    set ::env(IR_TAPS) $taps
    set ::env(IR_VOLTAGES) $dir/$rail.voltage.csv
    dict set sessions $rail [open |[list openroad -no_splash -no_init -threads 1 -exit $script 2>@1] r]
  }
  set result [dict create]
  dict for {rail channel} $sessions {
    set log [read $channel]
    if { [catch { close $channel } message] || ![string match "*ir_scaled_grid: done*" $log] } {
      utl::error FLW 885 "ECO: the grid solve of $rail failed: [string range $log end-600 end] $message"
    }
    set drops [dict create]
    set file [open $dir/$rail.voltage.csv]
    gets $file header
    if { ![string match "Instance,*Voltage*" $header] } {
      utl::error FLW 885 "ECO: unexpected voltage file header: $header"
    }
    while { [gets $file line] >= 0 } {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr { ($rail eq "VSS" ? $voltage : $volts - $voltage) * 1000.0 }]
      if { ![dict exists $drops $inst] || $drop > [lindex [dict get $drops $inst] 2] } {
        dict set drops $inst [list $x $y $drop]
      }
    }
    close $file
    if { [dict size $drops] == 0 } {
      utl::error FLW 886 "ECO: no voltages for $rail"
    }
    dict set result $rail $drops
  }
  return $result
}

proc eco_ir_movable { inst slack_keep } {
  set master [$inst getMaster]
  set ref [$master getName]
  if { [$master isBlock] || ![string match sg13g2_* $ref] || [$inst isDoNotTouch]
       || [$inst getPlacementStatus] ne "PLACED"
       || [regexp {^sg13g2_(antenna|fill|decap|tie|tap|sighold)} $ref] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch]) } {
      return 0
    }
  }
  if { [catch { set sta_cell [get_cells [$inst getName]] }] || [llength $sta_cell] != 1 } {
    return 0
  }
  foreach pin [get_pins -of_objects $sta_cell] {
    if { [get_property $pin direction] ni {input output} } {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { ($setup ne "" && $setup ne "INF" && $setup < $slack_keep) || ($hold ne "" && $hold ne "INF" && $hold < 0.05) } {
      return 0
    }
  }
  return 1
}

proc eco_ir_spread { powers_file taps_vdd taps_vss volts target rounds window slack_keep } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the rows: origin, height and orientation by row index
  set row_orient [dict create]
  set y0 ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    if { $y0 eq "" || $ry < $y0 } {
      set y0 $ry
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set rh [$site getHeight]
  set sw [$site getWidth]
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict set row_orient [expr { ($ry - $y0) / $rh }] [$row getOrient]
  }
  set powers [eco_ir_powers $powers_file]
  # cells that draw 5 uW or more are the candidates to move
  set warm [dict create]
  dict for {name watts} $powers {
    if { $watts >= 5e-6 && ![[[$block findInst $name] getMaster] isBlock] } {
      dict set warm $name $watts
    }
  }
  set window_dbu [expr { $window * $dbu }]
  set moved_names [dict create]
  # New cells stand at their pins until legalized, off the rails
  eco_legalize_changed
  for { set round 0 } { $round <= $rounds } { incr round } {
    set worst {}
    set moves 0
    set solved [eco_ir_solve $powers $taps_vdd $taps_vss $volts]
    foreach rail {VDD VSS} {
      set drops [dict get $solved $rail]
      # instance places (origin, row index) and the map row -> {x drop}
      set rows [dict create]
      set place [dict create]
      set hot {}
      set peak 0.0
      dict for {name item} $drops {
        set drop [lindex $item 2]
        set inst [$block findInst $name]
        if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
          continue
        }
        lassign [$inst getLocation] x y
        set r [expr { int(round(double($y - $y0) / $rh)) }]
        dict set place $name [list $x $r]
        dict lappend rows $r [list $x $drop]
        set peak [expr { max($peak, $drop) }]
        if { $drop > $target } {
          lappend hot [list $drop $x $r $name]
        }
      }
      lappend worst [format "%s %.2f mV" $rail $peak]
      utl::info FLW 890 [format "ECO: IR round %d, %s: worst drop %.2f mV, %d instances over %.2f mV" \
        $round $rail $peak [llength $hot] $target]
      if { $round == $rounds || [llength $hot] == 0 } {
        continue
      }
      # places over the target, worst first, 30 um and three rows apart
      set centres {}
      foreach item [lsort -real -decreasing -index 0 $hot] {
        lassign $item drop x r
        set near 0
        foreach c $centres {
          if { abs([lindex $c 1] - $x) < 30 * $dbu && abs([lindex $c 2] - $r) < 3 } {
            set near 1
            break
          }
        }
        if { !$near } {
          lappend centres $item
        }
      }
      foreach centre $centres {
        lassign $centre drop cx cr
        # movable cells that share the place's rails, hottest first
        set candidates {}
        dict for {name watts} $warm {
          if { [dict exists $moved_names $name] || ![dict exists $place $name] } {
            continue
          }
          lassign [dict get $place $name] x r
          if { abs($x - $cx) > $window_dbu || abs($r - $cr) > 1 } {
            continue
          }
          lappend candidates [list $watts $name]
        }
        set taken 0
        foreach item [lsort -real -decreasing -index 0 $candidates] {
          if { $taken >= 2 } {
            break
          }
          lassign $item watts name
          set inst [$block findInst $name]
          if { ![eco_ir_movable $inst $slack_keep] } {
            continue
          }
          lassign [dict get $place $name] ix ir
          # the coolest spot within the window, two rows from the place or more
          set best ""
          for { set dr -6 } { $dr <= 6 } { incr dr } {
            set r [expr { $cr + $dr }]
            if { abs($dr) < 2 || ![dict exists $rows $r] || ![dict exists $row_orient $r] } {
              continue
            }
            foreach point [dict get $rows $r] {
              lassign $point px pdrop
              if { abs($px - $ix) > $window_dbu } {
                continue
              }
              set score [expr { $pdrop + 0.02 * (abs($px - $ix) + abs($r - $ir) * $rh) / double($dbu) }]
              if { $best eq "" || $score < [lindex $best 0] } {
                set best [list $score $px $r $pdrop]
              }
            }
          }
          if { $best eq "" } {
            continue
          }
          lassign $best score px r pdrop
          set nx [expr { int(round(double($px) / $sw)) * $sw }]
          set ny [expr { $y0 + $r * $rh }]
          $inst setLocation $nx $ny
          $inst setOrient [dict get $row_orient $r]
          dict set moved_names $name 1
          utl::info FLW 887 [format "ECO: IR round %d, %s: %s (%.1f uW) from (%.1f, %.1f) to (%.1f, %.1f), %.2f mV there" \
            $round $rail $name [expr { $watts * 1e6 }] [expr { $ix / double($dbu) }] \
            [expr { ($y0 + $ir * $rh) / double($dbu) }] [expr { $nx / double($dbu) }] [expr { $ny / double($dbu) }] $pdrop]
          incr taken
          incr moves
        }
      }
    }
    utl::info FLW 888 "ECO: IR round $round: worst drop [join $worst {, }], $moves cells moved"
    if { $moves == 0 } {
      break
    }
    # legalize the moved and new cells, the others locked
    eco_legalize_changed
  }
  return [dict size $moved_names]
}

# Legalizes the cells that changed since the round's snapshot (::before),
# with every other cell locked
proc eco_legalize_changed { } {
  set now [eco_snapshot]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
         && [dict get $::before $name] eq [dict get $now $name] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
