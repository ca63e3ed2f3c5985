# Flat timing of l1d_top with the partition's own gates in u_way0 to u_way3 (run in sta)

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
if {$mode ni {func shift capture mbist} || $corner ni {slow fast}} {
  puts "FAIL  FLAT_MODE must be func, shift, capture or mbist and FLAT_CORNER slow or fast"
  exit 2
}

set failures {}
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
    puts "FAIL  $message"
  }
}

# A named file, or the first default that exists
proc input_file {variable defaults} {
  if {[info exists ::env($variable)]} {
    set candidates [list $::env($variable)]
  } else {
    set candidates $defaults
  }
  foreach file $candidates {
    if {[file isfile $file] && [file readable $file]} {
      return $file
    }
  }
  puts "FAIL  $variable: none of [join $candidates {, }] can be read"
  exit 2
}

# Signoff's extraction for the corner wins over the flow's nominal final.spef.
proc parasitics_file {variable level} {
  set extracted [lsort [glob -nocomplain build/signoff/$level-func/parasitics/*$::corner*.spef]]
  return [input_file $variable [list {*}$extracted build/$level/final.spef]]
}

# Signoff's netlist keeps the antenna diodes that its SPEF names, where the flow's final.v drops them.
set top_netlist [input_file FLAT_TOP_NETLIST {build/signoff/l1d_top-func/layout/final.v build/l1d_top/final.v}]
set way_netlist [input_file FLAT_WAY_NETLIST {build/signoff/l1d_way-func/layout/final.v build/l1d_way/final.v}]
set top_spef [parasitics_file FLAT_TOP_SPEF_[string toupper $corner] l1d_top]
set way_spef [parasitics_file FLAT_WAY_SPEF_[string toupper $corner] l1d_way]
set sdc flow/sdc/l1d_top.sdc
require [file readable $sdc] "$sdc is read from the repository root"

# Liberty, one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Netlists
# The partition's netlist is read ahead of the top, so that u_way0 to u_way3 link to its gates. No
# Liberty model of l1d_way is loaded.
read_verilog $way_netlist
read_verilog $top_netlist
sta::redirect_string_begin
link_design l1d_top
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
require {![regexp {not found|black box} $link_messages]} "every cell and module of the netlists links"
foreach way {u_way0 u_way1 u_way2 u_way3} {
  set instance [get_cells -quiet $way]
  require {[llength $instance] == 1 && [get_property $instance ref_name] eq "l1d_way" && [get_property $instance is_hierarchical]} \
    "$way is a hierarchical l1d_way"
}
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
require {$unlinked == 0} "leaf instances without a Liberty cell: $unlinked"

# Parasitics
# The partition's SPEF is read once for each instance. The divider is taken from each file because
# a flat layout's SPEF may use another one.
proc read_parasitics {file label args} {
  set divider /
  if {![catch {exec grep -m1 {^\*DIVIDER} $file} line]} {
    set divider [lindex $line 1]
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef {*}$args $file
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  set missing [regexp -all -line {not found} $messages]
  require {$missing == 0} "names in $label [join $args] that the netlists lack: $missing"
  if {$missing} {
    puts [join [lrange [split $messages "\n"] 0 2] "\n"]
  }
}

# Feedthroughs that are plain wires
# The timer keeps one parasitic network for a net that runs through the hierarchy, filed under a
# highest net. Across a feedthrough that is only a wire in the partition, the top has two nets at the
# same level, and the top side and the partition side may file theirs under different ones, so the
# driver loses its load. We join the top's two *D_NET sections and the partition's wire into one
# section under the driver's highest net, in copies of both files that leave the wire out of the
# partition's.
proc read_spef_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  set map_start [string first "\n*NAME_MAP" $text]
  if {$map_start >= 0} {
    set map_end [string first "\n*D_NET" $text $map_start]
    foreach {line token name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text $map_start $map_end]] {
      dict set names $token [string map {\\ {}} $name]
    }
  }
  set blocks {}
  foreach {whole token} [regexp -all -inline -indices {\n\*D_NET (\S+) } $text] {
    set token [string range $text {*}$token]
    set name [expr {[dict exists $names $token] ? [dict get $names $token] : [string map {\\ {}} $token]}]
    set start [expr {[lindex $whole 0] + 1}]
    set end [expr {[string first "\n*END" $text $start] + 4}]
    dict set blocks $name [list $start $end $token]
  }
  set units {}
  foreach {quantity scales} {C {PF 1e-12 FF 1e-15} R {OHM 1.0 KOHM 1e3}} {
    regexp "\\*${quantity}_UNIT (\\S+) (\\S+)" $text -> value unit
    dict set units $quantity [expr {$value * [dict get $scales [string toupper $unit]]}]
  }
  return [dict create text $text names $names blocks $blocks units $units]
}

# {total connections capacitances resistances}, the entries without their index
proc spef_section {spef name} {
  lassign [dict get $spef blocks $name] start end
  set total 0.0
  set section ""
  set lines {*CONN {} *CAP {} *RES {}}
  foreach line [split [string range [dict get $spef text] $start $end] "\n"] {
    set line [string trim $line]
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> total]} continue
    if {$line in {*CONN *CAP *RES}} {
      set section $line
    } elseif {$line ni {*END ""} && $section ne ""} {
      dict lappend lines $section [expr {$section eq "*CONN" ? $line : [regsub {^\d+ } $line ""]}]
    }
  }
  return [list $total {*}[dict values $lines]]
}

proc write_spef_edited {spef edits file} {
  set text [dict get $spef text]
  set pieces {}
  set position 0
  foreach edit [lsort -integer -index 0 $edits] {
    lassign $edit start end replacement
    lappend pieces [string range $text $position [expr {$start - 1}]] $replacement
    set position [expr {$end + 1}]
  }
  lappend pieces [string range $text $position end]
  set channel [open $file w]
  puts -nonewline $channel [join $pieces ""]
  close $channel
}

proc join_feedthroughs {top_file way_file top_copy way_copy} {
  set way [read_spef_text $way_file]
  set wires {}
  set way_edits {}
  dict for {name block} [dict get $way blocks] {
    lassign $block start end
    set instance_pin [string first "\n*I " [dict get $way text] $start]
    if {$instance_pin >= 0 && $instance_pin < $end} continue
    dict set wires $name [spef_section $way $name]
    lappend way_edits [list $start $end ""]
  }
  if {![dict size $wires]} {
    return [list $top_file $way_file]
  }

  set top [read_spef_text $top_file]
  set tokens {}
  dict for {token name} [dict get $top names] {
    dict set tokens $name $token
  }
  set cap_scale [expr {[dict get $way units C] / [dict get $top units C]}]
  set res_scale [expr {[dict get $way units R] / [dict get $top units R]}]
  set top_edits {}
  set appended {}
  foreach instance {u_way0 u_way1 u_way2 u_way3} {
    dict for {wire section} $wires {
      lassign $section wire_total wire_connections wire_capacitances wire_resistances
      set wire_token [lindex [dict get $way blocks $wire] 2]

      # Top nets on either side
      set nets {}
      foreach connection $wire_connections {
        set port [lindex [split $connection] 1]
        set port [expr {[dict exists $way names $port] ? [dict get $way names $port] : [string map {\\ {}} $port]}]
        set net [get_nets -quiet -of_objects [get_pins -quiet $instance/$port]]
        if {$net ne ""} {
          lappend nets $net
        }
      }
      if {![llength $nets]} continue
      set key [string map {\\ {}} [get_full_name [[lindex $nets 0] highest_connected_net]]]
      if {[dict exists $tokens $key]} {
        set token [dict get $tokens $key]
      } elseif {[dict exists $top blocks $key]} {
        set token [lindex [dict get $top blocks $key] 2]
      } else {
        set token [regsub -all {([][$/])} $key {\\\1}]
      }

      # The top's sections
      set total 0.0
      set connections {}
      set capacitances {}
      set resistances {}
      set found {}
      foreach net $nets {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $top blocks $name] || $name in $found} continue
        lappend found $name
        lassign [spef_section $top $name] net_total net_connections net_capacitances net_resistances
        set total [expr {$total + $net_total}]
        lappend connections {*}$net_connections
        lappend capacitances {*}$net_capacitances
        lappend resistances {*}$net_resistances
      }

      # The partition's wire, its nodes renamed into the joined net and its ports into instance pins.
      # Coupling to the partition's other nets goes to ground, as the timer takes it anyway.
      set ports {}
      foreach connection $wire_connections {
        dict set ports [lindex [split $connection] 1] 1
      }
      set nodes {}
      foreach entry [concat $wire_capacitances $wire_resistances] {
        foreach node [lrange [regexp -all -inline {\S+} $entry] 0 end-1] {
          if {[dict exists $nodes $node]} continue
          if {[regexp {^(.*):(\d+)$} $node -> net index] && $net eq $wire_token} {
            dict set nodes $node $token:[expr {100000 + $index}]
          } elseif {[dict exists $ports $node]} {
            set port [expr {[dict exists $way names $node] ? [dict get $way names $node] : [string map {\\ {}} $node]}]
            dict set nodes $node $instance:$port
          }
        }
      }
      set total [expr {$total + $wire_total * $cap_scale}]
      foreach entry $wire_capacitances {
        set fields [regexp -all -inline {\S+} $entry]
        foreach node [lrange $fields 0 end-1] {
          if {[dict exists $nodes $node]} {
            lappend capacitances "[dict get $nodes $node] [expr {[lindex $fields end] * $cap_scale}]"
            break
          }
        }
      }
      foreach entry $wire_resistances {
        lassign [regexp -all -inline {\S+} $entry] from to value
        lappend resistances "[dict get $nodes $from] [dict get $nodes $to] [expr {$value * $res_scale}]"
      }

      set merged [list "*D_NET $token $total" *CONN {*}$connections *CAP]
      set index 0
      foreach entry $capacitances {
        lappend merged "[incr index] $entry"
      }
      lappend merged *RES
      set index 0
      foreach entry $resistances {
        lappend merged "[incr index] $entry"
      }
      set merged [join [lappend merged *END] "\n"]
      if {![llength $found]} {
        lappend appended $merged
        continue
      }
      set anchor [expr {$key in $found ? $key : [lindex $found 0]}]
      foreach name $found {
        lassign [dict get $top blocks $name] start end
        lappend top_edits [list $start $end [expr {$name eq $anchor ? $merged : ""}]]
      }
    }
  }
  if {[llength $appended]} {
    set end [string length [dict get $top text]]
    lappend top_edits [list $end [expr {$end - 1}] "\n[join $appended "\n\n"]\n"]
  }
  write_spef_edited $top $top_edits $top_copy
  write_spef_edited $way $way_edits $way_copy
  puts "Joined [dict size $wires] wire feedthroughs of the partition with the top's nets, [llength $top_edits] top sections"
  return [list $top_copy $way_copy]
}

file mkdir build/flat
lassign [join_feedthroughs $top_spef $way_spef build/flat/top_[pid].spef build/flat/way_[pid].spef] top_read way_read
read_parasitics $top_read $top_spef
foreach way {u_way0 u_way1 u_way2 u_way3} {
  read_parasitics $way_read $way_spef -path $way
}
foreach file [list $top_read $way_read] {
  if {$file ni [list $top_spef $way_spef]} {
    file delete $file
  }
}

# Annotation
# A driver without a load, such as the dummy loads that the tree builder leaves, has no wire to
# extract, so only drivers with a load count as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
require {[regexp {Found \d+ unannotated drivers} $annotation] && [regexp {Found \d+ partially unannotated drivers} $annotation]} \
  "report_parasitic_annotation gives both counts"
set section ""
set unannotated {}
set unloaded 0
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set driver [sta::find_pin $name]
    set net [expr {$driver eq "NULL" ? "NULL" : [$driver net]}]
    set loaded 0
    if {$net ne "NULL"} {
      set iterator [$net connected_pin_iterator]
      while {!$loaded && [$iterator has_next]} {
        set loaded [[$iterator next] is_load]
      }
      $iterator finish
    }
    if {$loaded} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
}
puts "Parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partially, $unloaded drivers without a load"
require {[llength $unannotated] == 0 && [llength $partial] == 0} \
  "drivers unannotated: [llength $unannotated] [lrange $unannotated 0 4], partially: [llength $partial] [lrange $partial 0 4]"

# Constraints
# Only the top's SDC applies. The partition's own SDC is not read, because its clock here is the
# group clock that the top delivers.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Another script may load the design through this one and time it in its own way.
if {[info exists ::design_only] && $::design_only} {
  return
}

# Whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
require {abs($setup) < 1e6 && abs($hold) < 1e6} "the design has constrained setup and hold paths"

# Paths across the partition boundary
# A path crosses a partition pin when it reaches a load on the far side of that pin. Naming the loads
# rather than the pins also finds the feedthroughs that are plain wires, which the timer does not
# match by their pins.
proc load_pin {pin} {
  set direction [get_property $pin direction]
  expr {([$pin is_leaf] && $direction eq "input") || ([$pin is_top_level_port] && $direction eq "output")}
}

proc crossing_loads {pins} {
  set loads {}
  foreach pin $pins {
    set inside [[$pin term] net]
    if {[get_property $pin direction] eq "input"} {
      set iterator [$inside pin_iterator]
      while {[$iterator has_next]} {
        set load [$iterator next]
        if {[load_pin $load]} {
          lappend loads $load
        }
      }
      $iterator finish
      set iterator [$inside term_iterator]
      while {[$iterator has_next]} {
        set other [[$iterator next] pin]
        if {$other ne $pin && [get_property $other direction] eq "output"} {
          lappend loads {*}[crossing_loads [list $other]]
        }
      }
      $iterator finish
    } else {
      set iterator [[$pin net] connected_pin_iterator]
      while {[$iterator has_next]} {
        set load [$iterator next]
        if {[load_pin $load] && [$load net] ne $inside} {
          lappend loads $load
        }
      }
      $iterator finish
    }
  }
  return [lsort -unique $loads]
}

# Each group is the worst path through any of its pins, or to the response register for the way
# select. The last column names the mode that must have paths in the group. The scan group holds the
# chain crossings, which matter in shift.
set groups {
  acc         {u_way*/acc_*}                     {}                 func
  flags       {u_way*/rd_*_nz u_way*/rd_*_ue}    {}                 func
  way_select  {u_way*/rd_*_data*}                {u_pipeline.rsp_*} func
  feedthrough {u_way*/ft_*}                      {}                 func
  scan        {u_way*/scan_in* u_way*/scan_out*} {}                 shift
}
set rows {}
foreach {group patterns endpoints timed_in} $groups {
  set loads [crossing_loads [get_pins -quiet $patterns]]
  require {[llength $loads] > 0} "$group: loads across pins $patterns exist"
  set to {}
  if {$endpoints ne ""} {
    set cells [get_cells -quiet $endpoints]
    require {[llength $cells] > 0} "$group: registers $endpoints exist"
    set to [list -to $cells]
  }
  foreach side {max min} {
    set worst ""
    if {[llength $loads]} {
      foreach path_end [find_timing_paths -through $loads {*}$to -path_delay $side -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
    }
    set check [dict get {max setup min hold} $side]
    if {$worst eq ""} {
      require {$mode ne $timed_in} "$group: a $check path exists in $mode"
      lappend rows [list $group $check "" - -]
    } else {
      lappend rows [list $group $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# Table
puts ""
puts "Flat timing, mode $mode, corner $corner"
puts "  netlists  $top_netlist, $way_netlist"
puts "  SPEF      $top_spef, $way_spef (u_way0 to u_way3)"
puts "  SDC       $sdc only, the partition's own SDC not applied"
puts [format "%-12s %-6s %10s  %s" group check slack_ns "worst path"]
puts [format "%-12s %-6s %10.3f  %d failing endpoints" all setup $setup $setup_failing]
puts [format "%-12s %-6s %10.3f  %d failing endpoints" all hold $hold $hold_failing]
set summary {}
foreach row $rows {
  lassign $row group check slack from to
  if {$slack eq ""} {
    puts [format "%-12s %-6s %10s  no path" $group $check -]
    lappend summary "$group $check -"
  } else {
    puts [format "%-12s %-6s %10.3f  %s -> %s" $group $check $slack $from $to]
    lappend summary [format "%s %s %.3f" $group $check $slack]
    require {$slack >= 0} "$group $check slack [format %.3f $slack] ns"
  }
}
require {$setup >= 0} "setup slack [format %.3f $setup] ns, $setup_failing failing endpoints"
require {$hold >= 0} "hold slack [format %.3f $hold] ns, $hold_failing failing endpoints"

# Worst path of each path group for the log, worst first
puts ""
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "FLAT %s %s %s setup %.3f ns (%d failing) hold %.3f ns (%d failing); %s" \
  $mode $corner $verdict $setup $setup_failing $hold $hold_failing [join $summary ", "]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
