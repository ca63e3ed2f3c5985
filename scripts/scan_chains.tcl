# Scan chain trace through the top and its partitions
#
#   SCAN_WAY_ODB=build/l1d_way/final.odb [SCAN_TOP_ODB=build/l1d_top/final.odb] [SCAN_LENGTHS=FILE] \
#     openroad -no_init -exit scripts/scan_chains.tcl

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL  $message"
}
proc finish {} {
  if { $::failures > 0 } {
    puts "scan_chains: FAIL ($::failures problems) $::summary"
    exit 1
  }
  puts "scan_chains: PASS $::summary"
  exit 0
}
set summary ""

# Databases
if { ![info exists ::env(SCAN_WAY_ODB)] || ![file readable $::env(SCAN_WAY_ODB)] } {
  fail "SCAN_WAY_ODB does not name a readable database"
  finish
}
set way_db [odb::dbDatabase_create]
odb::read_db $way_db $::env(SCAN_WAY_ODB)
set way_block [[$way_db getChip] getBlock]
if { [$way_block getName] ne "l1d_way" } {
  fail "$::env(SCAN_WAY_ODB) holds [$way_block getName], not l1d_way"
  finish
}
set top_given [expr { [info exists ::env(SCAN_TOP_ODB)] && $::env(SCAN_TOP_ODB) ne "" }]
if { $top_given } {
  if { ![file readable $::env(SCAN_TOP_ODB)] } {
    fail "SCAN_TOP_ODB $::env(SCAN_TOP_ODB) is not readable"
    finish
  }
  read_db $::env(SCAN_TOP_ODB)
  set top_block [ord::get_db_block]
  if { [$top_block getName] ne "l1d_top" } {
    fail "$::env(SCAN_TOP_ODB) holds [$top_block getName], not l1d_top"
    finish
  }
}

# Cell classes
proc master_of { inst } {
  return [[$inst getMaster] getName]
}
proc is_flop { inst } {
  return [string match sg13g2_sdf* [master_of $inst]]
}
proc is_plain_flop { inst } {
  return [string match sg13g2_df* [master_of $inst]]
}
proc is_latch { inst } {
  return [regexp {^sg13g2_dl[hl]} [master_of $inst]]
}
proc is_partition { inst } {
  return [expr { [master_of $inst] eq "l1d_way" }]
}

# Inverting and non-inverting single-input cells that a scan or clock net
# may pass through after buffering and repair
proc pass_kind { inst } {
  set master [master_of $inst]
  if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
    return buffer
  }
  if { [regexp {^sg13g2_inv_} $master] } {
    return inverter
  }
  return ""
}
proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Scan sinks reached from a net through buffers and inverters, each with
# the number of inversions on the way. A flop counts by its SCD pin alone,
# so an entry or middle flop of u_scan_ports, whose D takes the same net,
# is one sink and not a fork.
proc scan_sinks { net inversions } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend sinks [list port [$bterm getName] $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_flop $inst] && $pin eq "SCD" } {
      lappend sinks [list flop [$inst getName] $iterm $inversions]
    } elseif { [is_latch $inst] && $pin eq "D" } {
      lappend sinks [list latch [$inst getName] $iterm $inversions]
    } elseif { [is_partition $inst] && [string match scan_in* $pin] } {
      lappend sinks [list segment [$inst getName] $iterm $inversions]
    } elseif { [pass_kind $inst] ne "" && $pin eq "A" } {
      set output [output_of $inst]
      if { $output ne "" && [$output getNet] ne "NULL" } {
        set more [expr { $inversions + ([pass_kind $inst] eq "inverter") }]
        lappend sinks {*}[scan_sinks [$output getNet] $more]
      }
    }
  }
  return $sinks
}

# Clock source of a pin, traced back through the tree: a group number,
# port:NAME, or a description of what stopped the trace
set clock_sources [dict create]
proc clock_source { iterm } {
  set start [$iterm getNet]
  if { [dict exists $::clock_sources $start] } {
    return [dict get $::clock_sources $start]
  }
  set source [trace_clock $start]
  dict set ::clock_sources $start $source
  return $source
}
proc trace_clock { net } {
  set inversions 0
  while { 1 } {
    if { $net eq "NULL" } {
      return "unconnected"
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return [expr { $inversions % 2 ? "inverted port:[$bterm getName]" : "port:[$bterm getName]" }]
        }
      }
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [regexp {g_group\\?\[([0-9])\\?\]\.u_mux} $name -> group] } {
      return [expr { $inversions % 2 ? "inverted G$group" : $group }]
    }
    if { [string match *u_reg_clk_mux* $name] } {
      # In test mode the register port takes the top's group clock
      set net [[$inst findITerm A1] getNet]
      continue
    }
    set kind [pass_kind $inst]
    if { $kind eq "" } {
      return "[master_of $inst] $name"
    }
    if { $kind eq "inverter" } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets that carry scan_en, through buffers and inverter pairs
proc enable_nets { block } {
  set bterm [$block findBTerm scan_en]
  set found [dict create]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return $found
  }
  set pending [list [list [$bterm getNet] 0]]
  while { [llength $pending] } {
    set pending [lassign $pending item]
    lassign $item net inversions
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] [expr { $inversions % 2 }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [pass_kind $inst]
      if { $kind eq "" || [$iterm isOutputSignal] } {
        continue
      }
      set output [output_of $inst]
      if { $output ne "" && [$output getNet] ne "NULL" } {
        lappend pending [list [$output getNet] [expr { $inversions + ($kind eq "inverter") }]]
      }
    }
  }
  return $found
}

proc on_enable { iterm nets } {
  set net [$iterm getNet]
  return [expr { $net ne "NULL" && [dict exists $nets [$net getName]] && [dict get $nets [$net getName]] == 0 }]
}

proc is_first_stage { name } {
  return [regexp {(^|\.)stage1(\$|$)} $name]
}

proc driver_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr count
    }
  }
  return $count
}

# Port names
# A connected net that takes a port's name without being the port's net is
# joined to the port in any netlist written from the database.
proc port_names { block } {
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if { $net ne "NULL" && $net ne [$bterm getNet] && [llength [$net getITerms]] > 0 } {
      fail "[$block getName]: net [$net getName] is not the port's net, and a written netlist joins them"
    }
  }
}

# One walk from a net to the next port or partition pin. Each element is
# {kind name clock inversions}, and the walk ends with {end kind name
# iterm-or-bterm inversions} or {break reason}.
proc walk { block net label visited_name } {
  upvar 1 $visited_name visited
  set elements {}
  set inversions 0
  while { 1 } {
    if { $net eq "NULL" } {
      return [list $elements [list break "unconnected pin after [llength $elements] elements"]]
    }
    if { [driver_count $net] != 1 } {
      return [list $elements [list break "net [$net getName] has [driver_count $net] drivers"]]
    }
    set sinks [scan_sinks $net 0]
    if { [llength $sinks] == 0 } {
      return [list $elements [list break "net [$net getName] reaches no scan pin"]]
    }
    if { [llength $sinks] > 1 } {
      set names {}
      foreach sink $sinks {
        lappend names "[lindex $sink 1] ([lindex $sink 0])"
      }
      return [list $elements [list break "net [$net getName] forks to [join $names {, }]"]]
    }
    lassign [lindex $sinks 0] kind name pin more
    incr inversions $more
    if { $kind eq "port" || $kind eq "segment" } {
      return [list $elements [list end $kind $name $pin $inversions]]
    }
    if { [dict exists $visited $name] } {
      return [list $elements [list break "$name visited again (first by [dict get $visited $name])"]]
    }
    dict set visited $name $label
    set inst [$pin getInst]
    if { $kind eq "flop" } {
      set clock [clock_source [$inst findITerm CLK]]
    } else {
      set clock [clock_source [$inst findITerm GATE_N]]
    }
    lappend elements [list $kind $name $clock $inversions]
    set net [[$inst findITerm Q] getNet]
  }
}

# Partition segments
# Each segment runs from scan_in[j] to scan_out[j] in the partition's own
# database, with every flop on the port clock and the port scan_en.
port_names $way_block
set way_flops {}
foreach inst [$way_block getInsts] {
  if { [is_flop $inst] } {
    lappend way_flops [$inst getName]
  } elseif { [is_plain_flop $inst] } {
    fail "l1d_way flop [$inst getName] ([master_of $inst]) has no scan input"
  }
}
set way_enable [enable_nets $way_block]
foreach name $way_flops {
  set inst [$way_block findInst $name]
  if { ![on_enable [$inst findITerm SCE] $way_enable] } {
    fail "l1d_way flop $name has SCE off the scan_en net"
  }
}
set way_visited [dict create]
set segment_count 0
while { [$way_block findBTerm "scan_in\[$segment_count\]"] ne "NULL" } {
  incr segment_count
}
set segments {}
for { set j 0 } { $j < $segment_count } { incr j } {
  set start [[$way_block findBTerm "scan_in\[$j\]"] getNet]
  lassign [walk $way_block $start "segment $j" way_visited] elements ending
  set flops 0
  set latches 0
  set last ""
  foreach element $elements {
    lassign $element kind name clock
    if { $kind eq "flop" } {
      incr flops
    } else {
      incr latches
    }
    if { $clock ne "port:clk" } {
      fail "l1d_way segment $j: $name is clocked from $clock, not the clk port"
    }
    set last $name
  }
  set inversions 0
  if { [lindex $ending 0] eq "break" } {
    fail "l1d_way segment $j breaks: [lindex $ending 1]"
  } else {
    lassign $ending - kind name pin inversions
    if { $kind ne "port" || $name ne "scan_out\[$j\]" } {
      fail "l1d_way segment $j from scan_in\[$j\] ends at $kind $name"
    }
  }
  if { $last ne "" && [is_first_stage $last] } {
    fail "l1d_way segment $j ends on synchronizer stage $last"
  }
  lappend segments [list $elements $flops $latches $inversions]
  puts [format "segment %d  %4d flops  %d latches  %d inversions" $j $flops $latches $inversions]
}
if { $segment_count != 2 } {
  fail "l1d_way has $segment_count scan inputs, 2 planned"
}
set missing [lmap name $way_flops { expr { [dict exists $way_visited $name] ? [continue] : $name } }]
if { [llength $missing] } {
  fail "[llength $missing] l1d_way flops on no segment: [join [lrange $missing 0 4] {, }][expr { [llength $missing] > 5 ? " ..." : "" }]"
}
set way_lengths [lmap segment $segments { lindex $segment 1 }]
puts "l1d_way: [llength $way_flops] scan flops, segments of [join $way_lengths { and }]"
set summary "l1d_way segments [join $way_lengths /] of [llength $way_flops] flops"

if { !$top_given } {
  if { [info exists ::env(SCAN_LENGTHS)] } {
    set out [open $::env(SCAN_LENGTHS) w]
    for { set j 0 } { $j < $segment_count } { incr j } {
      lassign [lindex $segments $j] - flops - inversions
      puts $out "$j $flops [expr { $inversions % 2 }]"
    }
    close $out
  }
  finish
}

# Top
port_names $top_block
set top_flops {}
foreach inst [$top_block getInsts] {
  if { [is_flop $inst] } {
    lappend top_flops [$inst getName]
  } elseif { [is_plain_flop $inst] } {
    fail "l1d_top flop [$inst getName] ([master_of $inst]) has no scan input"
  }
}
set partitions {}
foreach inst [$top_block getInsts] {
  if { [is_partition $inst] } {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if { [llength $partitions] != 4 } {
  fail "l1d_top holds [llength $partitions] partitions, 4 planned"
}

# Scan enable of the top's flops and of the partitions
set top_enable [enable_nets $top_block]
foreach name $top_flops {
  if { ![on_enable [[$top_block findInst $name] findITerm SCE] $top_enable] } {
    fail "l1d_top flop $name has SCE off the scan_en net"
  }
}
foreach name $partitions {
  if { ![on_enable [[$top_block findInst $name] findITerm scan_en] $top_enable] } {
    fail "$name.scan_en is off the top's scan_en net"
  }
}

proc group_name { clock } {
  return [expr { [string is integer -strict $clock] ? "G$clock" : $clock }]
}

# Group of each partition
set partition_group [dict create]
foreach name $partitions {
  set source [clock_source [[$top_block findInst $name] findITerm clk]]
  dict set partition_group $name $source
  puts "$name clock G$source"
}

# Chains
# The tester drives every scan_in and samples every scan_out against clk,
# which in shift clocks group G0 alone, so both ports count as G0. A chain
# must begin with a G0 flop (its entry flop in u_scan_ports) and end with
# one (its exit flop) in front of scan_out.
set port_group 0
set chain_count 0
while { [$top_block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
if { $chain_count != 10 } {
  fail "l1d_top has $chain_count scan inputs, 10 planned"
}
set top_visited [dict create]
set segment_used [dict create]
set lengths {}
set out_lines {}
for { set i 0 } { $i < $chain_count } { incr i } {
  set label "chain $i"
  set net [[$top_block findBTerm "scan_in\[$i\]"] getNet]
  set flops 0
  set latches 0
  set inversions 0
  set groups {}
  set crossed {}
  set launch $port_group
  set latched ""
  set last ""
  set before_last ""
  set first_element ""
  set last_element ""
  set ended 0
  while { !$ended } {
    lassign [walk $top_block $net $label top_visited] elements ending

    # Elements of this stretch, then the segment or port that ends it
    set stretch $elements
    set carry_inversions $inversions
    if { [lindex $ending 0] eq "end" && [lindex $ending 1] eq "segment" } {
      lassign $ending - - partition pin more
      set segment_pin [[$pin getMTerm] getName]
      regexp {\[([0-9]+)\]} $segment_pin -> j
      if { [dict exists $segment_used "$partition $j"] } {
        fail "$label: $partition segment $j is already on [dict get $segment_used "$partition $j"]"
        break
      }
      dict set segment_used "$partition $j" $label
      set group [dict get $partition_group $partition]
      if { $j >= [llength $segments] } {
        fail "$label enters $partition.$segment_pin, which has no segment"
        break
      }
      foreach element [lindex $segments $j 0] {
        lassign $element kind name
        lappend stretch [list $kind "$partition.$name" $group]
      }
    }

    foreach element $stretch {
      lassign $element kind name clock
      if { $first_element eq "" } {
        set first_element [list $kind $name $clock]
      }
      set last_element [list $kind $name $clock]
      if { ![string is integer -strict $clock] } {
        fail "$label: $name is clocked from $clock, not a group clock"
        continue
      }
      if { $clock ni $groups } {
        lappend groups $clock
      }
      if { $kind eq "latch" } {
        incr latches
        if { $clock != $launch } {
          fail "$label: lockup latch $name is clocked by G$clock, launching group G$launch"
        }
        set latched $clock
        continue
      }
      incr flops
      if { $clock != $launch } {
        if { abs($clock - $launch) > 2 } {
          fail "$label: G$launch to G$clock at $name, more than two steps"
        }
        if { $clock > $launch && $latched ne $launch } {
          fail "$label: G$launch to G$clock at $name without a lockup latch"
        }
        lappend crossed "G$launch>G$clock"
      }
      set launch $clock
      set latched ""
      set before_last $last
      set last $name
    }

    if { [lindex $ending 0] eq "break" } {
      fail "$label breaks after $flops flops: [lindex $ending 1]"
      break
    }
    lassign $ending - kind name pin more
    set inversions [expr { $carry_inversions + $more }]
    if { $kind eq "segment" } {
      incr inversions [lindex $segments $j 3]
      set net [[[$top_block findInst $partition] findITerm "scan_out\[$j\]"] getNet]
      continue
    }
    set ended 1
    if { $name ne "scan_out\[$i\]" } {
      fail "$label from scan_in\[$i\] ends at $name"
    }
    if { $first_element eq "" } {
      fail "$label holds no flop"
    } else {
      lassign $first_element kind name clock
      if { $kind ne "flop" || $clock ne $port_group } {
        fail "$label begins with $kind $name on [group_name $clock], not a G$port_group flop"
      }
      lassign $last_element kind name clock
      if { $kind ne "flop" || $clock ne $port_group } {
        fail "$label ends with $kind $name on [group_name $clock] in front of scan_out, not a G$port_group flop"
      }
    }

    # A synchronizer's first stage is followed on its chain by its second,
    # so neither the last flop nor the one ahead of the exit flop is one
    foreach name [list $before_last $last] {
      if { $name ne "" && [is_first_stage $name] } {
        fail "$label ends on synchronizer stage $name"
      }
    }
  }
  lappend lengths $flops
  set group_names [lmap group $groups { group_name $group }]
  puts [format "chain %d  %4d flops  %d latches  %d inversions  groups %s  crossings %s" \
    $i $flops $latches $inversions [join $group_names ,] [expr { [llength $crossed] ? [join $crossed ,] : "none" }]]
  lappend out_lines "$i $flops [expr { $inversions % 2 }]"
}

# Coverage
set missing [lmap name $top_flops { expr { [dict exists $top_visited $name] ? [continue] : $name } }]
if { [llength $missing] } {
  fail "[llength $missing] l1d_top flops on no chain: [join [lrange $missing 0 4] {, }][expr { [llength $missing] > 5 ? " ..." : "" }]"
}
foreach partition $partitions {
  for { set j 0 } { $j < [llength $segments] } { incr j } {
    if { ![dict exists $segment_used "$partition $j"] } {
      fail "$partition segment $j is on no chain"
    }
  }
}
set expected [expr { [llength $top_flops] + [llength $partitions] * [llength $way_flops] }]
set chained [tcl::mathop::+ {*}$lengths]
puts "flops: $expected in both levels ([llength $top_flops] top, [llength $partitions] x [llength $way_flops]), $chained on chains"
if { $chained != $expected } {
  fail "$chained flops on chains, $expected in the design"
}

# Balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr { $longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
puts [format "balance: %d to %d flops, %.2f%% (limit 2%%)" $shortest $longest $imbalance]
if { $imbalance > 2.0 } {
  fail [format "chains differ by %.2f%%, over 2%%" $imbalance]
}
set summary [format "%d chains of %d to %d flops, imbalance %.2f%%, %d flops" \
  $chain_count $shortest $longest $imbalance $chained]

if { [info exists ::env(SCAN_LENGTHS)] } {
  set out [open $::env(SCAN_LENGTHS) w]
  puts $out [join $out_lines "\n"]
  close $out
}
finish
