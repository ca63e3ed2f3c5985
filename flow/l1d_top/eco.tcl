# Timing ECO on the routed top
#
# The stage works on a copy of the base variant's routed database, before
# metal fill, with sign-off's parasitics when ECO_SPEF_* name them. The base
# flow leaves the antenna rounds after detailed routing to this stage, so
# they run with and without repair.

# The flow SDC is read once, in ECO_MODE. Port delays with reference pins
# cannot be replaced later in the same session, so another mode needs a run
# of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_0_eco_in.odb
set mode [expr { [info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func" }]
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(FLOW_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Parasitics for every loaded corner
# Every corner takes sign-off's file when there is one. A corner left
# without parasitics reads hold far from sign-off's, and hold repair then
# adds buffers that sign-off does not ask for.
proc eco_read_parasitics { } {
  set files {}
  set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast} }]
  foreach corner $corners {
    set var "ECO_SPEF_[string toupper $corner]"
    if { [info exists ::env($var)] && [file exists $::env($var)] } {
      lappend files $corner $::env($var)
    }
  }
  if { [llength $files] > 0 && [llength $files] != 2 * [llength $corners] } {
    utl::error FLW 998 "ECO: sign-off's parasitics cover [expr { [llength $files] / 2 }] of the corners $corners"
  }
  if { [llength $files] == 2 * [llength $corners] } {
    foreach {corner file} $files {
      log_cmd read_spef -corner $corner $file
    }
    utl::info FLW 980 "Parasitics from sign-off's extraction: [dict values $files]"
    set ::eco_signoff_parasitics 1
  } else {
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    utl::info FLW 981 "Parasitics from the flow's extraction of the routed database"
  }
}

proc eco_report { label } {
  utl::info FLW 982 [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" \
    $label [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }] \
    [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
}

# Cell places, masters and pin connections
# A pin swap changes only the connections, and its nets must still be
# routed again.
proc eco_snapshot { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $pins]
  }
  return $state
}

# Supply pins left in the partition channel by earlier grids
source [file join [file dirname $::env(PDN_TCL)] channel_trim.tcl]
l1d_trim_channel_tm2

# Detailed routing settings
proc eco_drt_args { } {
  return [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
    -droute_end_iter $::env(ECO_DRT_END_ITERATION) -drc_report_iter_step 5]
}

# Congestion marks off the guides
# The incremental route inside repair_antennas marks its guides as
# congested when the global route holds an overflow, and detailed routing
# then stops (DRT-0352). Each marked guide is written again unmarked, with
# its other flags.
proc eco_clear_guide_congestion { } {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    set marked 0
    foreach guide $guides {
      if { [$guide isCongested] } {
        set marked 1
        break
      }
    }
    if { !$marked } {
      continue
    }
    set kept {}
    foreach guide $guides {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    foreach item $kept {
      lassign $item layer via_layer box jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr cleared
  }
  utl::info FLW 904 "ECO: congestion marks taken off the guides of $cleared nets"
}

# Antenna rounds (ECO_ANTENNA_ITERATIONS at most)
# The fillers must be out.
proc eco_antenna_rounds { } {
  set rounds 0
  while { $rounds < $::env(ECO_ANTENNA_ITERATIONS) && [check_antennas] } {
    incr rounds
    if { ![repair_antennas] } {
      break
    }
    eco_clear_guide_congestion
    log_cmd detailed_route {*}[eco_drt_args]
  }
  utl::info FLW 997 "ECO: $rounds antenna rounds"
}

# Nets in routing violations routed again
# The nets come from the router's report. They are routed globally and in
# detail again, and the other nets keep their wires.
proc eco_drc_nets { report } {
  set nets {}
  set count 0
  set file [open $report r]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} } {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

proc eco_reroute_violations { rounds } {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  # With no report yet, a full detailed route writes one
  if { ![file exists $report] } {
    log_cmd detailed_route {*}[eco_drt_args]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    if { ![file exists $report] } {
      utl::error FLW 906 "ECO: no detailed-routing report $report"
    }
    lassign [eco_drc_nets $report] count names
    if { $count == 0 } {
      break
    }
    if { [llength $names] == 0 } {
      utl::warn FLW 907 "ECO: $count routing violations name no signal net, none routed again"
      break
    }
    global_route -start_incremental
    set taken 0
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 908 "ECO: net $name of the routing report not found"
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    utl::info FLW 909 "ECO: routing again round $round: $count violations, $taken nets routed again"
    global_route -end_incremental -allow_congestion
    log_cmd detailed_route {*}[eco_drt_args]
  }
  lassign [eco_drc_nets $report] count names
  utl::info FLW 905 "ECO: $count routing violations after the rounds of routing again"
}

# Antenna rounds alone (ECO_REPAIR=0)
# The base flow skips antenna repair after detailed routing
# (SKIP_ANTENNA_REPAIR_POST_DRT), so this stage runs it even without repair.
if { [info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0" } {
  if { ![design_is_routed] } {
    utl::error FLW 991 "ECO: the input database has unrouted nets"
  }
  utl::info FLW 992 "ECO: no timing repair (ECO_REPAIR=0)"
  remove_fillers
  eco_antenna_rounds
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  if { ![design_is_routed] } {
    utl::error FLW 994 "ECO: the design has unrouted nets after the antenna rounds"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_0_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

eco_read_parasitics

# Fillers out for new and resized cells
remove_fillers

set before [eco_snapshot]

# Setup repair by resizing (ECO_REPAIR=slew)
# repair_timing on read parasitics can leave the worst path unsized, so
# each data-path cell of the top on the worst path is tried at every larger
# drive of its kind. A size stays only where the worst setup slack, or at
# equal slack the TNS, improves by a picosecond or more and hold stays
# above the hold margin. No net is added, so the timing stays on sign-off's
# wires. The clock tree stays as built.
proc eco_worst_path_cells { } {
  # Driver cells by name, since a timing update frees the path objects
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  set names {}
  if { [llength $ends] == 0 } {
    return $names
  }
  foreach pin [[[lindex $ends 0] path] pins] {
    if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin eq "NULL" } {
      continue
    }
    set db_net [$db_pin getNet]
    if { $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [string match clk* $name] || [string match u_clocking.* $name] } {
      continue
    }
    lappend names $name
  }
  return $names
}

proc eco_size_worst_path { margin hold_margin rounds } {
  set kept 0
  for { set round 0 } { $round < $rounds } { incr round } {
    if { [sta::worst_slack_cmd max] >= $margin * 1e-9 } {
      break
    }
    set improved 0
    foreach name [eco_worst_path_cells] {
      set cell [get_cells $name]
      set ref [get_property $cell ref_name]
      if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $ref -> kind drive] || [string match *dly* $kind]
           || [string match *antenna* $kind] } {
        continue
      }
      if { [[sta::sta_to_db_inst $cell] isDoNotTouch] } {
        continue
      }
      set best_ref $ref
      set best_wns [sta::worst_slack_cmd max]
      set best_tns [sta::total_negative_slack_cmd max]
      set hold_floor [expr { min([sta::worst_slack_cmd min], $hold_margin * 1e-9) }]
      foreach candidate [get_lib_cells -quiet */${kind}_*] {
        set candidate_ref [get_property $candidate name]
        if { ![regexp "^${kind}_(\[0-9\]+)\$" $candidate_ref -> candidate_drive] || $candidate_drive <= $drive } {
          continue
        }
        replace_cell $cell $candidate
        set wns [sta::worst_slack_cmd max]
        set tns [sta::total_negative_slack_cmd max]
        set hold [sta::worst_slack_cmd min]
        if { $hold >= $hold_floor && ($wns > $best_wns + 1e-12
             || ($wns > $best_wns - 1e-13 && $tns > $best_tns + 1e-12)) } {
          set best_wns $wns
          set best_tns $tns
          set best_ref $candidate_ref
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best_ref] 0]
      if { $best_ref ne $ref } {
        utl::info FLW 917 [format "ECO: %s %s to %s, worst setup slack %.3f ns, TNS %.3f ns" \
          $name $ref $best_ref [expr { $best_wns * 1e9 }] [expr { $best_tns * 1e9 }]]
        incr kept
        set improved 1
      }
    }
    if { !$improved } {
      break
    }
  }
  utl::info FLW 918 "ECO: $kept cells resized on the worst paths"
}

# Instance by name prefix
# insert_buffer may append digits to the name it is given.
proc eco_instance_by_prefix { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 923 "ECO: [llength $found] instances named $prefix*"
  }
  return [lindex $found 0]
}

# Useful skew at capture registers (ECO_REPAIR=slew)
# A register of the top whose setup slack is under the margin gets a buffer
# ahead of its clock pin, the first of ECO_SKEW_CELLS with which its data
# pins reach the margin, keep ECO_SKEW_HOLD of hold and leave the paths it
# launches at the margin. If none does, the buffer is taken out again.
# Registers on a port path are skipped, because sign-off holds port
# registers close to the tree's mean. The new net is a clock net and is
# routed again with the leaf net it leaves.
# Port path test by a walk of the timing graph, since a path search from
# every input port is far too slow on the top
proc eco_on_port_path { data_pins outputs } {
  set ports [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set ports [get_full_name $port] 1
  }
  foreach object [concat [get_fanin -to $data_pins -startpoints_only -flat] \
                    [get_fanout -from $outputs -endpoints_only -flat]] {
    if { [dict exists $ports [get_full_name $object]] } {
      return 1
    }
  }
  return 0
}

# Paths that count
# In the closure round only paths from a partition count, because flat
# timing reads them worse than the partition views do.
set ::eco_partition_only 0
# Clock buffer name prefix, one a round
set ::eco_skew_prefix eco_skew_buffer_
proc eco_path_counts { pe } {
  if { !$::eco_partition_only } {
    return 1
  }
  if { ![regexp {^u_way[0-3](/|$)} [get_full_name [get_property $pe startpoint]]] } {
    return 0
  }
  # A wire buffer's input net keeps the driver's whole extracted wire, so
  # such a path reads slower than it is and gets no clock buffer.
  foreach pin [[$pe path] pins] {
    if { [string match eco_wire_buffer_*/* [get_full_name $pin]] } {
      return 0
    }
  }
  return 1
}

# Mean clock arrival of the top's registers on clk, outside the
# partitions and the scan port flops, read once
set ::eco_port_skew_keep 0
proc eco_register_mean { } {
  if { [info exists ::eco_clock_mean] } {
    return $::eco_clock_mean
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if { [string match u_way* $name] || [string match u_scan_ports.* $name] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 859 "ECO: no register of the top on clk"
  }
  set ::eco_clock_mean [expr { $sum / $count }]
  return $::eco_clock_mean
}

proc eco_skew_buffers { margin hold_keep cells } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regs {}
  foreach pe [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
                -slack_max $margin] {
    set pin [[$pe vertex] pin]
    if { [$pin is_top_level_port] || ![eco_path_counts $pe] } {
      continue
    }
    lappend regs [get_full_name [get_cells -of_objects $pin]]
  }
  set added 0
  foreach name [lsort -unique $regs] {
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] || ![string match sg13g2_* [get_property $cell ref_name]] } {
      utl::info FLW 924 "ECO: $name is not a register of the top; no clock buffer"
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { [llength $clock_pin] != 1 || [llength $outputs] == 0 } {
      utl::warn FLW 919 "ECO: $name has no single clock pin; no clock buffer"
      continue
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_full_name $pin] ne [get_full_name $clock_pin] } {
        lappend data_pins $pin
      }
    }
    set port_path [eco_on_port_path $data_pins $outputs]
    if { $port_path && $::eco_port_skew_keep <= 0 } {
      utl::info FLW 924 "ECO: $name is on a port path; no clock buffer"
      continue
    }
    set before 1.0
    foreach pin $data_pins {
      set before [expr { min($before, [get_property $pin slack_max]) }]
    }
    set net [get_nets -of_objects $clock_pin]
    lassign [$inst getLocation] x y
    set prefix "${::eco_skew_prefix}$added"
    insert_buffer -buffer_cell [lindex $cells 0] -net $net -load_pins $clock_pin \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $prefix -net_name "${::eco_skew_prefix}net_$added"
    set buffer [eco_instance_by_prefix $prefix]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set kept ""
    set best ""
    set best_setup $before
    foreach master $cells {
      if { $master ne [[$buffer getMaster] getName] } {
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
      }
      set setup 1.0
      set hold 1.0
      foreach pin $data_pins {
        set setup [expr { min($setup, [get_property $pin slack_max]) }]
        set hold [expr { min($hold, [get_property $pin slack_min]) }]
      }
      # Launched paths, read at their endpoints because find_timing_paths
      # from an output pin returns none here
      set launched 1.0
      set endpoints [get_fanout -from $outputs -endpoints_only -flat]
      if { [llength $endpoints] == 0 } {
        utl::error FLW 927 "ECO: $name launches no path"
      }
      foreach pin $endpoints {
        set slack [get_property $pin slack_max]
        if { $slack ne "" && $slack ne "INF" } {
          set launched [expr { min($launched, $slack) }]
        }
      }
      # A register on a port path keeps its clock near the port registers'
      # mean, which sign-off's port skew check bounds
      set clock_ok 1
      if { $port_path } {
        set arrival [get_property $clock_pin arrival_max_rise]
        set clock_ok [expr { $arrival <= [eco_register_mean] + $::eco_port_skew_keep }]
        utl::info FLW 860 [format "ECO: %s on a port path behind %s: clock %.3f ns, mean %.3f ns" \
          $name $master $arrival [eco_register_mean]]
      }
      utl::info FLW 920 [format "ECO: %s behind %s: setup %.3f ns, hold %.3f ns, launched paths %.3f ns" \
        $name $master $setup $hold $launched]
      if { $clock_ok && $hold >= $hold_keep && $setup >= $margin && $launched >= $margin } {
        set kept $master
        break
      }
      if { $clock_ok && $hold >= $hold_keep && $launched >= $margin && $setup >= 0.0 && $setup > $best_setup + 0.005 } {
        set best $master
        set best_setup $setup
      }
    }
    # Where no cell reaches the margin, the one with the most setup slack
    # stays, if that slack is positive and hold and the launched paths keep
    # theirs.
    if { $kept eq "" && $best ne "" } {
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$best] 0]
      set kept $best
      utl::info FLW 926 [format "ECO: %s behind %s, the best of the cells: setup %.3f ns (was %.3f ns), under the margin of %.3f ns" \
        $name $best $best_setup $before $margin]
    }
    if { $kept eq "" } {
      remove_buffers [$buffer getName]
      if { [$block findInst [$buffer getName]] ne "NULL" } {
        utl::error FLW 925 "ECO: clock buffer in front of $name could not be taken out"
      }
      utl::warn FLW 921 "ECO: no clock buffer brings $name to $margin ns with $hold_keep ns of hold; none kept"
      continue
    }
    incr added
  }
  utl::info FLW 922 "ECO: $added clock buffers for useful skew"
}

# Buffers on the short paths (ECO_REPAIR=slew)
# Two rules act on the worst path of every endpoint under the margin. A
# buffer that alone loads a weaker driver of the top more than
# ECO_PATH_MOVE_UM away is moved beside that driver, so the buffer drives
# the long wire. A buffer whose loads all stand within ECO_PATH_MOVE_UM,
# driven by a cell of the top of drive 2 or more (a buffer of 4 or more),
# with no port on either net and at least ECO_PATH_HOLD of hold at its
# loads, is taken out.
# The stage cannot read the new wires because sign-off's parasitics stay
# on the old ones, so sign-off judges the result.
proc eco_drive_strength { ref } {
  if { [regexp {_([0-9]+)$} $ref -> drive] } {
    return $drive
  }
  return 0
}

proc eco_path_buffers { margin move_um hold_keep } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $move_um * $dbu }]
  # Buffers on the worst paths by name, before any edit frees the path objects
  set candidates {}
  foreach pe [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
                -slack_max $margin] {
    if { ![eco_path_counts $pe] } {
      continue
    }
    foreach pin [[$pe path] pins] {
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [string match sg13g2_buf_* [get_property $cell ref_name]] } {
        lappend candidates [get_full_name $cell]
      }
    }
  }
  set moved 0
  set removed 0
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![regexp {^[A-Za-z0-9_]+$} $name] || [$inst isDoNotTouch] } {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if { $in_net eq "NULL" || $out_net eq "NULL" || [$in_net getSigType] ne "SIGNAL"
         || [$out_net getSigType] ne "SIGNAL" || [llength [$in_net getBTerms]] > 0
         || [llength [$out_net getBTerms]] > 0 || [$in_net isDoNotTouch] || [$out_net isDoNotTouch] } {
      continue
    }
    set driver ""
    set in_loads 0
    foreach iterm [$in_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
        incr in_loads
      }
    }
    if { $driver eq "" || [[[$driver getInst] getMaster] isBlock]
         || ![string match sg13g2_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set driver_ref [[[$driver getInst] getMaster] getName]
    set buffer_ref [[$inst getMaster] getName]
    set dbox [$driver getBBox]
    set ibox [[$inst findITerm A] getBBox]
    set input_length [expr { abs(([$dbox xMin] + [$dbox xMax]) / 2 - ([$ibox xMin] + [$ibox xMax]) / 2)
                             + abs(([$dbox yMin] + [$dbox yMax]) / 2 - ([$ibox yMin] + [$ibox yMax]) / 2) }]
    # Farthest load of the buffer
    set obox [[$inst findITerm X] getBBox]
    set ox [expr { ([$obox xMin] + [$obox xMax]) / 2 }]
    set oy [expr { ([$obox yMin] + [$obox yMax]) / 2 }]
    set farthest 0
    set hold 1.0
    foreach iterm [$out_net getITerms] {
      if { $iterm eq [$inst findITerm X] } {
        continue
      }
      set box [$iterm getBBox]
      set d [expr { abs(([$box xMin] + [$box xMax]) / 2 - $ox) + abs(([$box yMin] + [$box yMax]) / 2 - $oy) }]
      set farthest [expr { max($farthest, $d) }]
    }
    set sta_out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $sta_out] -filter "direction == input"] {
      set hold [expr { min($hold, [get_property $pin slack_min] * 1.0) }]
    }
    if { $in_loads == 1 && $input_length > $limit
         && [eco_drive_strength $buffer_ref] > [eco_drive_strength $driver_ref] } {
      set dinst [$driver getInst]
      lassign [$dinst getLocation] x y
      $inst setLocation [expr { $x + [[$dinst getMaster] getWidth] }] $y
      utl::info FLW 931 [format "ECO: %s (%s) moved beside its driver %s (%s), %.1f um away" \
        $name $buffer_ref [[$driver getInst] getName] $driver_ref [expr { $input_length / double($dbu) }]]
      incr moved
      continue
    }
    set driver_drive [eco_drive_strength $driver_ref]
    set strong [expr { [string match sg13g2_buf_* $driver_ref] ? $driver_drive >= 4 : $driver_drive >= 2 }]
    if { $farthest <= $limit && $strong && $hold >= $hold_keep } {
      remove_buffers $name
      if { [$block findInst $name] ne "NULL" } {
        utl::error FLW 932 "ECO: buffer $name could not be taken out"
      }
      utl::info FLW 933 [format "ECO: %s (%s) taken out; its loads stood within %.1f um, driver %s (%s),\
        hold slack %.3f ns" $name $buffer_ref [expr { $farthest / double($dbu) }] \
        [[$driver getInst] getName] $driver_ref $hold]
      incr removed
    }
  }
  utl::info FLW 934 "ECO: on the paths under $margin ns, $moved buffers moved beside their drivers, $removed taken out"
}

# Slew repair by buffers (ECO_REPAIR=slew)
# A signal net driven by a cell of the top, with a load slower than
# ECO_SLEW_LIMIT at any loaded corner, gets one buffer beside its driver
# that drives every load and the long wire. repair_design is not used
# because it counts antenna diodes as fanout and sizes against new nets
# that have no parasitics. The new nets are few and short, and the rest
# keep sign-off's parasitics.
proc eco_slew_buffers { limit cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 974 "ECO: no buffer cell $cell"
  }
  set chosen {}
  set checked 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] } {
      continue
    }
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        set driver $pin
      } elseif { [get_property $pin direction] eq "input" } {
        lappend loads $pin
      }
    }
    if { $driver eq "" || [llength $loads] == 0 } {
      continue
    }
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    if { ![string match sg13g2_* $driver_cell] } {
      continue
    }
    incr checked
    set worst 0.0
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $limit } {
      lappend chosen [list $net $driver $loads $worst]
    }
  }
  set added 0
  foreach item $chosen {
    lassign $item net driver loads worst
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net isDoNotTouch] } {
      utl::warn FLW 975 "ECO: net [get_full_name $net] ([format %.3f $worst] ns) is held (dont_touch); left as it is"
      continue
    }
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name "eco_slew_buffer_$added" -net_name "eco_slew_net_$added"
    utl::info FLW 976 [format "ECO: net %s, driver %s (%s), %d loads, worst load slew %.3f ns: buffer eco_slew_buffer_%d" \
      [get_full_name $net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
      [llength $loads] $worst $added]
    incr added
  }
  utl::info FLW 977 "ECO: $checked nets checked, $added buffers for load slews over $limit ns"
  return $added
}

# Diodes for the strict antenna deck (ECO_DIODE_FILE)
# The kit's deck and the flow count a diode that only a higher metal joins
# to a gate, and the strict deck does not. The file, written by
# scripts/antenna_strict_nets.py from the strict deck's report, names each
# failing top-level load pin. Each gets a diode at the pin, so the router
# joins it on the lower layers, and the net is routed again.
proc eco_strict_diodes { file } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    utl::error FLW 978 "ECO: no diode cell sg13g2_antennanp"
  }
  if { ![file exists $file] } {
    utl::error FLW 978 "ECO: diode file $file is missing"
  }
  set stream [open $file r]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if { [lindex [split [lindex $lines 0] "\t"] 0] ne "top_net" } {
    utl::error FLW 979 "ECO: $file has no header line starting with top_net"
  }
  set added 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if { [llength $fields] < 5 } {
      utl::error FLW 979 "ECO: unparsed line in $file: $line"
    }
    lassign $fields net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" && [dict exists $::before $inst_name] } {
      utl::info FLW 862 "ECO: $inst_name, named in $file, was taken out earlier in this session"
      continue
    }
    if { $inst eq "NULL" } {
      utl::error FLW 979 "ECO: $file names instance $inst_name, which the design lacks"
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 979 "ECO: $inst_name/$pin_name is not on net $net_name"
    }
    # An earlier repair of the same session may have put the pin behind a
    # new buffer, whose net then takes the diode
    if { [$iterm getNet] ne $net } {
      utl::info FLW 863 "ECO: $inst_name/$pin_name moved from $net_name to [[$iterm getNet] getName]"
      set net [$iterm getNet]
    }
    # Every partition or macro input on the net gets a diode, because the
    # rerouted long wire may reach any of them.
    set loads [list $iterm]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isBlock] } {
        lappend loads $load
      }
    }
    foreach load $loads {
      set key "[$net getName] [[$load getInst] getName]/[[$load getMTerm] getName]"
      if { [info exists done($key)] } {
        continue
      }
      set done($key) 1
      set box [$load getBBox]
      set diode [odb::dbInst_create $block $master "eco_strict_diode_$added"]
      [$diode findITerm A] connect $net
      $diode setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
      $diode setPlacementStatus PLACED
      utl::info FLW 939 "ECO: diode eco_strict_diode_$added beside $key"
      incr added
    }
  }
  utl::info FLW 915 "ECO: $added diodes for the strict antenna deck from $file"
}

# Scan port flops' clock (ECO_REPAIR=slew, first)
# clock.tcl puts a buffer and delay cells ahead of the scan entry and exit
# flops, sized from placement estimates. For each group the stage estimates
# the flops' mean arrival with the cells and without them (the flops back
# on their leaf net) and keeps whichever is nearer the mean clock arrival of
# the top's other registers. The delay cells never go out alone, because
# the buffer's slew is a problem of its own.
proc eco_scan_port_clock { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if { [string match u_way* $name] || [string match u_scan_ports.entry_q* $name]
         || [string match u_scan_ports.scan_out* $name] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 911 "ECO: no register of the top on clk"
  }
  set mean [expr { $sum / $count }]
  set kept 0
  set all_out 0
  set buffers [get_cells -quiet scan_port_clock_buffer_*]
  if { [llength $buffers] == 0 } {
    utl::info FLW 910 "ECO: no scan port clock buffer in the database"
    return
  }
  foreach buffer $buffers {
    set buffer_a [get_pins -of_objects $buffer -filter "lib_pin_name == A"]
    set buffer_x [get_pins -of_objects $buffer -filter "lib_pin_name == X"]
    set out_net [get_nets -of_objects $buffer_x]
    # Delay cells up to the leaf net
    set delays {}
    set leaf [get_nets -of_objects $buffer_a]
    while { 1 } {
      set driver [get_pins -quiet -of_objects $leaf -filter "direction == output"]
      if { [llength $driver] != 1 } {
        break
      }
      set cell [get_cells -of_objects $driver]
      if { ![string match scan_port_clock_delay_* [get_full_name $cell]] } {
        break
      }
      lappend delays $cell
      set leaf [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
    }
    set flops [get_pins -of_objects $out_net -filter "direction == input"]
    if { [llength $flops] == 0 } {
      utl::error FLW 912 "ECO: scan port clock buffer [get_full_name $buffer] drives no flop"
    }
    set flop_sum 0.0
    foreach pin $flops {
      set flop_sum [expr { $flop_sum + [get_property $pin arrival_max_rise] }]
    }
    set flop_now [expr { $flop_sum / [llength $flops] }]
    set buffer_in [get_property $buffer_a arrival_max_rise]
    set buffer_out [get_property $buffer_x arrival_max_rise]
    if { [llength $delays] > 0 } {
      set leaf_at [get_property [get_pins -of_objects [lindex $delays end] -filter "lib_pin_name == A"] arrival_max_rise]
    } else {
      set leaf_at $buffer_in
    }
    set wire [expr { $flop_now - $buffer_out }]
    set without [expr { $leaf_at + $wire }]
    set best [expr { abs($without - $mean) < abs($flop_now - $mean) ? "all" : "keep" }]
    utl::info FLW 913 [format "ECO: scan port clock %s, %d flops, %d delay cells: %.3f ns now, %.3f without the cells, mean %.3f ns: %s" \
      [get_full_name $buffer] [llength $flops] [llength $delays] $flop_now $without $mean \
      [expr { $best eq "all" ? "cells out" : "kept" }]]
    if { $best eq "keep" } {
      incr kept
      continue
    }
    set leaf_db [sta::sta_to_db_net $leaf]
    set dead_insts {}
    set dead_nets {}
    foreach pin $flops {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf_db
    }
    lappend dead_insts [sta::sta_to_db_inst $buffer]
    lappend dead_nets [sta::sta_to_db_net $out_net]
    incr all_out
    foreach cell $delays {
      set inst [sta::sta_to_db_inst $cell]
      lappend dead_nets [[$inst findITerm X] getNet]
      lappend dead_insts $inst
    }
    foreach inst $dead_insts {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $dead_nets] {
      if { $net ne "NULL" && $net ne $leaf_db && [llength [$net getITerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
  utl::info FLW 914 "ECO: scan port clock groups: $kept kept, $all_out with their cells taken out"
}

# Electrical repair (ECO_REPAIR=electrical)
# The timer's own slew and load checks, at every loaded corner, name the
# pins. A macro input over its slew limit gets its own buffer beside it,
# which then drives the long wire. An output over its load limit gets a
# buffer beside it that drives every load. A driver with more than
# ECO_FANOUT_LIMIT loads (antenna diodes not counted, as in sign-off) keeps
# its nearest ECO_FANOUT_LIMIT - 1, and a buffer at the others' centre
# drives them. Any other pin over a limit is named and left.
proc eco_check_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set section ""
  set slew {}
  set cap {}
  foreach line [split $text "\n"] {
    if { [regexp {^max slew} $line] } {
      set section slew
    } elseif { [regexp {^max capacitance} $line] } {
      set section cap
    } elseif { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      if { $section eq "slew" } {
        lappend slew $pin
      } elseif { $section eq "cap" } {
        lappend cap $pin
      } else {
        utl::error FLW 903 "ECO: a violation outside a known section: $line"
      }
    }
  }
  return [list [lsort -unique $slew] [lsort -unique $cap]]
}

proc eco_pin_location { pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc eco_electrical { cell fanout_limit {margin ""} } {
  set added 0
  set left 0
  if { $margin eq "" } {
    lassign [eco_check_violators] slew_pins cap_pins
  } else {
    lassign [eco_check_pins $margin] slew_pins cap_pins
  }
  foreach name $slew_pins {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [get_property $pin direction] ne "input" || ![[$inst getMaster] isBlock] } {
      utl::warn FLW 902 "ECO: slew at $name is not at a macro input; left as it is"
      incr left
      continue
    }
    set net [get_nets -of_objects $pin]
    utl::info FLW 901 [format "ECO: slew %.3f ns at %s: buffer eco_elec_buffer_%d beside it" \
      [get_property $pin slew_max] $name $added]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location [eco_pin_location $pin] \
      -buffer_name "eco_elec_buffer_$added" -net_name "eco_elec_net_$added"
    incr added
  }
  foreach name $cap_pins {
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "output" } {
      utl::warn FLW 902 "ECO: load at $name is not at an output; left as it is"
      incr left
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [eco_pin_location $pin] \
      -buffer_name "eco_elec_buffer_$added" -net_name "eco_elec_net_$added"
    utl::info FLW 901 [format "ECO: load at %s: buffer eco_elec_buffer_%d beside it drives its %d loads" \
      $name $added [llength $loads]]
    incr added
  }
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || ![string match sg13g2_* [get_property [get_cells -of_objects $driver] ref_name]] } {
      continue
    }
    # the loads by cell, as sign-off counts fanout (a cell with two pins on
    # the net counts once)
    set loads {}
    set cells [dict create]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $pin]
      if { ![string match sg13g2_antenna* [get_property $load_cell ref_name]] } {
        lappend loads $pin
        dict set cells [get_full_name $load_cell] 1
      }
    }
    if { [dict size $cells] <= $fanout_limit } {
      continue
    }
    lassign [eco_pin_location $driver] dx dy
    set sorted [lsort -real -index 0 [lmap pin $loads {
      lassign [eco_pin_location $pin] x y
      list [expr { abs($x - $dx) + abs($y - $dy) }] $pin $x $y
    }]]
    set far [lrange $sorted [expr { $fanout_limit - 1 }] end]
    set sx 0.0
    set sy 0.0
    foreach item $far {
      set sx [expr { $sx + [lindex $item 2] }]
      set sy [expr { $sy + [lindex $item 3] }]
    }
    set location [list [expr { $sx / [llength $far] }] [expr { $sy / [llength $far] }]]
    insert_buffer -buffer_cell $cell -net $net -load_pins [lmap item $far { lindex $item 1 }] -location $location \
      -buffer_name "eco_elec_buffer_$added" -net_name "eco_elec_net_$added"
    utl::info FLW 901 [format "ECO: fanout %d cells at %s: buffer eco_elec_buffer_%d drives its %d farthest load pins" \
      [dict size $cells] [get_full_name $driver] $added [llength $far]]
    incr added
  }
  utl::info FLW 900 "ECO: $added buffers for slew, load and fanout, $left violations left"
}

# Delay ahead of scan_out (ECO_REPAIR=electrical)
# Flat timing of both levels times scan_out from a u_way0 SRAM clock pin,
# which the partition's tree puts later than the top flops that launch
# scan_out, so hold in shift is short. A delay cell ahead of each scan_out
# output buffer holds the port later, well within its setup budget.
proc eco_scan_out_delay { cell } {
  set added 0
  set block [ord::get_db_block]
  foreach port [get_ports scan_out*] {
    set bterm [$block findBTerm [get_full_name $port]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      utl::error FLW 899 "ECO: [get_full_name $port] has no net"
    }
    set net [get_nets [[$bterm getNet] getName]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      utl::error FLW 899 "ECO: [get_full_name $port] has no single driver"
    }
    set buffer [get_cells -of_objects $driver]
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    if { [llength $input] != 1 || ![string match sg13g2_buf* [get_property $buffer ref_name]] } {
      utl::error FLW 899 "ECO: [get_full_name $port] is not driven by a buffer"
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins $input \
      -location [eco_pin_location $input] \
      -buffer_name "eco_scan_out_delay_$added" -net_name "eco_scan_out_net_$added"
    incr added
  }
  utl::info FLW 898 "ECO: $added delay cells ahead of the scan_out buffers"
}

# Global-route layers and reserves as in the flow
source $::env(FASTROUTE_TCL)
source [file join [file dirname $::env(FASTROUTE_TCL)] routing_regions.tcl]

global_route -start_incremental

# Port buffers
# The flow gives no port buffer to ports whose nets it holds. Each
# switching port that reaches logic gets one here at the nearest row, and
# its net is released for repair. Ports that reach only partition pins
# (the west and east feedthroughs, where the partitions abut the core edge)
# have no row in between and keep the partitions' own port buffers.
proc eco_port_buffers { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set buf_master [[ord::get_db] findMaster sg13g2_buf_4]
  set rows [lmap row [$block getRows] { $row getBBox }]
  set added 0
  set feedthrough 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pins {}
    set partition_only 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [string match sg13g2_antenna* [$master getName]] } {
        continue
      }
      lappend pins $iterm
      if { [$master getName] ne "l1d_way" } {
        set partition_only 0
      }
    }
    if { [llength $pins] == 0 || [llength [$net getBTerms]] != 1 } {
      continue
    }
    if { $partition_only } {
      incr feedthrough
      continue
    }
    if { [llength $pins] == 1 && [string match sg13g2_buf* [[[[lindex $pins 0] getInst] getMaster] getName]] } {
      continue
    }
    # a tied output does not switch
    set tied 0
    foreach iterm $pins {
      if { [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { $tied } {
      continue
    }
    # Nearest row to the port
    set box [$bterm getBBox]
    set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best -1
    foreach row $rows {
      set rx [expr { min(max($px, [$row xMin]), [$row xMax] - 2000) }]
      set ry [$row yMin]
      set d [expr { abs($rx - $px) + abs($ry - $py) }]
      if { $best < 0 || $d < $best } {
        set best $d
        set x $rx
        set y $ry
      }
    }
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block $buf_master "eco_port_buffer_$added"]
    set inner [odb::dbNet_create $block "eco_port_net_$added"]
    if { [$bterm getIoType] eq "INPUT" } {
      # Loads move to the buffer's output
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $inner
      }
    } else {
      # Port moves to the buffer's output
      $bterm disconnect
      $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 996 "ECO: $added port buffers added; $feedthrough feedthrough ports reach only partition pins"
}
if { ![info exists ::env(ECO_PORT_BUFFERS)] || $::env(ECO_PORT_BUFFERS) } {
  eco_port_buffers
}

# Shift stagger
# ECO_STAGGER_CELLS more delay cells between group 0's tap and the rest of
# the line move groups 1 to 4 later together. Only the gap after group 0
# widens, and the wrap from group 4 to the next period's group 0 shrinks by
# as much.
proc eco_stagger_delay { count } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set first [$block findInst {u_clocking.g_delay\[0\].u_cell.u_delay}]
  if { $first eq "NULL" } {
    utl::error FLW 989 "ECO: the delay line's first cell is missing"
  }
  set pin [$first findITerm A]
  set location [$first getLocation]
  # The line's cells are dont_touch, released for the edit
  $first setDoNotTouch 0
  for { set i 0 } { $i < $count } { incr i } {
    set net [$pin getNet]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set cell [odb::dbInst_create $block $master "eco_stagger_delay_$i"]
    set inner [odb::dbNet_create $block "eco_stagger_net_$i"]
    $inner setSigType CLOCK
    $pin disconnect
    $pin connect $inner
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    $net setDoNotTouch $net_held
  }
  $first setDoNotTouch 1
  utl::info FLW 990 "ECO: $count delay cells added after the stagger's group 0 tap"
}
if { $::env(ECO_STAGGER_CELLS) > 0 } {
  eco_stagger_delay $::env(ECO_STAGGER_CELLS)
}

# The tag SRAMs' pins have a slew limit at the typical corner, which the
# flow does not load, so the plain repair (ECO_REPAIR=1) gives each pin
# slower than ECO_SRAM_SLEW at the slow corner a buffer of its own.
eco_report "mode $mode before the ECO"
# ECO_REPAIR names one repair, or "slew closure" for both in one session
set repairs $::env(ECO_REPAIR)
if { "slew" in $repairs } {
  # Resizing first, while every net still carries sign-off's parasitics.
  # No pin swap, because a swap moves wires between pins whose parasitics
  # then no longer match.
  eco_scan_port_clock
  eco_report "mode $mode after the scan port clock"
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  eco_size_worst_path $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 20
  eco_report "mode $mode after resizing"
  eco_skew_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_SKEW_HOLD) $::env(ECO_SKEW_CELLS)
  eco_report "mode $mode after clock buffers"
  eco_path_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_PATH_MOVE_UM) $::env(ECO_PATH_HOLD)
  eco_slew_buffers $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_CELL)
  if { [info exists ::env(ECO_DIODE_FILE)] && $::env(ECO_DIODE_FILE) ne "" } {
    eco_strict_diodes $::env(ECO_DIODE_FILE)
  }
}
if { "electrical" in $repairs } {
  eco_electrical $::env(ECO_SLEW_CELL) $::env(ECO_FANOUT_LIMIT)
  eco_scan_out_delay $::env(ECO_SCAN_OUT_CELL)
}
if { "closure" in $repairs } {
  source [file join [file dirname $::env(PDN_TCL)] eco_closure.tcl]
  set ::eco_partition_only 1
  set ::eco_skew_prefix eco3_skew_buffer_
  set ::eco_port_skew_keep $::env(ECO_PORT_SKEW_KEEP)
  eco_slew_drivers $::env(ECO_ELEC_MARGIN) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  eco_electrical $::env(ECO_SLEW_CELL) $::env(ECO_FANOUT_LIMIT) $::env(ECO_ELEC_MARGIN)
  eco_lockup_clock_delay $::env(ECO_LOCKUP_CELL) $::env(ECO_LOCKUP_GROUP)
  eco_line_delay $::env(ECO_LINE_CELLS)
  eco_report "mode $mode after the electrical and stagger cells"
  eco_wire_buffers $::env(ECO_FLAT_MARGIN) $::env(ECO_WIRE_SLEW) $::env(ECO_WIRE_CELL)
  eco_report "mode $mode after the long-wire buffers"
  eco_worst_paths 5
  # No buffer moves here: a move after the new buffers' nets stops the
  # incremental global route (GRT-0703)
  eco_skew_buffers $::env(ECO_FLAT_MARGIN) $::env(ECO_SKEW_HOLD) $::env(ECO_SKEW_CELLS)
  eco_report "mode $mode after the clock buffers"
  eco_worst_paths 5
  eco_partition_hold $::env(ECO_PARTITION_HOLD) $::env(ECO_PARTITION_SETUP) $::env(ECO_HOLD_CELL)
  eco_report "mode $mode after the partition input delay cells"
  if { $::env(ECO_IR_POWERS) eq "" } {
    utl::warn FLW 864 "ECO: no power table given (ECO_IR_POWERS), so no cell moves for IR drop"
  } else {
    # A failed grid solve leaves the cells where they stand; make ir-scaled
    # judges the layout either way
    if { [catch { eco_ir_spread $::env(ECO_IR_POWERS) $::env(ECO_IR_TAPS_VDD) $::env(ECO_IR_TAPS_VSS) \
                    $::env(ECO_IR_VOLTS) $::env(ECO_IR_TARGET_MV) $::env(ECO_IR_ROUNDS) $::env(ECO_IR_WINDOW_UM) \
                    $::env(ECO_IR_SLACK) } ir_moved] } {
      utl::warn FLW 858 "ECO: the IR moves stopped: $ir_moved"
    } else {
      utl::info FLW 889 "ECO: $ir_moved cells moved for IR drop"
    }
  }
}
if { [llength [lsearch -all -inline -not -regexp $repairs {^(slew|electrical|closure|1)$}]] > 0 } {
  utl::error FLW 868 "ECO: unknown repair in ECO_REPAIR=$repairs"
}
if { $repairs eq "1" } {
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  proc eco_sram_pins { limit } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if { [llength $net] != 1 || [get_property $pin slew_max] <= $limit } {
          continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin -location [list $x $y] \
          -buffer_name "eco_sram_buffer_$added" -net_name "eco_sram_net_$added"
        incr added
      }
    }
    utl::info FLW 993 "ECO: $added buffers beside tag SRAM pins slower than $limit ns"
  }
  eco_sram_pins $::env(ECO_SRAM_SLEW)

  eco_report "mode $mode after repair_design"
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal \
    -allow_setup_violations
}
eco_report "mode $mode after repair, before routing"

# Legalize only new and resized cells
set repaired [eco_snapshot]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [dict get $before $name] eq [dict get $repaired $name] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires
set after [eco_snapshot]
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
    continue
  }
  incr changed
  # In the electrical and closure rounds a cell that kept its place, master
  # and orientation loses only the wires of the nets on its changed pins.
  # Otherwise a buffer at one pin of a macro would take the wires off every
  # net of that macro.
  set by_pin [expr { ("electrical" in $repairs || "closure" in $repairs) && [dict exists $before $name]
                     && [lrange [dict get $before $name] 0 2] eq [lrange [dict get $after $name] 0 2] }]
  if { $by_pin } {
    set old_pins [lindex [dict get $before $name] 3]
    set new_pins [lindex [dict get $after $name] 3]
    foreach {pin old_net} $old_pins {pin2 new_net} $new_pins {
      if { $pin ne $pin2 } {
        utl::error FLW 897 "ECO: the pins of $name changed order"
      }
      if { $old_net eq $new_net } {
        continue
      }
      foreach net_name [list $old_net $new_net] {
        set net [$block findNet $net_name]
        if { $net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
          dict set touched $net_name $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name cell} $before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 983 "ECO: $changed cells added, resized or moved, $removed removed,\
  [dict size $touched] nets to route again"
if { $changed == 0 && $removed == 0 } {
  utl::info FLW 984 "ECO: the repair changed nothing"
}

# A dry run stops here, to judge the repair before routing
if { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) } {
  utl::info FLW 986 "ECO: dry run, stopped before routing"
  exit
}

global_route -end_incremental -allow_congestion
global_connect

# Detailed routing of the changed nets
# The routed database is written so that a later step can start from it.
log_cmd detailed_route {*}[eco_drt_args]
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb

# Antennas on the routed wires, each round routed again
eco_antenna_rounds
eco_reroute_violations $::env(ECO_REROUTE_ROUNDS)

# Filler cells again
log_cmd filler_placement $::env(FILL_CELLS)
global_connect

if { ![design_is_routed] } {
  utl::error FLW 985 "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Timing after the ECO
# Sign-off's parasitics, once read, stay on the rerouted nets, so the
# result is then judged by sign-off.
if { [info exists ::eco_signoff_parasitics] } {
  utl::warn FLW 999 "ECO: sign-off's parasitics stay on the rerouted nets; judge the result with sign-off"
} else {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  eco_report "mode $mode after the ECO (flow extraction)"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_0_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
