# Scan chains of the top, stitched by location after global placement

# Ten chains run from scan_in[i] to scan_out[i]. Each begins with the
# RTL's entry stages (u_scan_ports): a G0 flop, and for a later group
# lockup latches and a G2 flop. Chains 0 to 7 then go through one
# partition segment, which the RTL joins to those stages, and on through
# top flops into the chain's exit flop, a G0 flop that drives scan_out.
# Chains 8 and 9 hold top flops only between their entry and exit stages.
# The top's flops are ordered along a serpentine through the spine from
# south to north, and cut so that every chain holds the same number of
# flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 10
set band_height 50.0

proc scan_net_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set block [[$iterm getInst] getBlock]
    set name "scan_net_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_place_near { inst x y } {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y)) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc scan_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Drops an input pin from its net, and the tie cell that drove it if it
# is left driving nothing
proc scan_free { iterm } {
  set net [$iterm getNet]
  $iterm disconnect
  if { $net eq "NULL" } {
    return
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
  }
}

# Scan inputs and ports that a net reaches, through the buffers, inverter
# pairs and hold delays that repair may have put on it
proc scan_reach { net } {
  set scan_pins {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] && $pin eq "SCD" } {
      lappend scan_pins $iterm
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} $master] && $pin eq "A" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lassign [scan_reach [$output getNet]] more_pins more_ports
          lappend scan_pins {*}$more_pins
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $scan_pins $ports]
}

# Partition segments
# Each partition holds two chains from its scan_in[j] to scan_out[j]; their
# lengths are counted in the partition's own database.
set way_db [odb::dbDatabase_create]
odb::read_db $way_db $::env(WAY_ODB)
set way_block [[$way_db getChip] getBlock]
set segment_length {}
foreach j {0 1} {
  set net [[$way_block findBTerm "scan_in\[$j\]"] getNet]
  set length 0
  set ended 0
  while { !$ended } {
    lassign [scan_reach $net] scan_pins ports
    if { [llength $scan_pins] == 1 && [llength $ports] == 0 } {
      incr length
      set net [[[[lindex $scan_pins 0] getInst] findITerm Q] getNet]
    } elseif { [llength $scan_pins] == 0 && $ports eq [list "scan_out\[$j\]"] } {
      set ended 1
    } else {
      utl::error FLW 951 "Partition chain $j forks or breaks after $length flops, at [$net getName]"
    }
    if { $length > 100000 } {
      utl::error FLW 950 "Partition chain $j loops"
    }
  }
  lappend segment_length $length
}
odb::dbDatabase_destroy $way_db
utl::info FLW 952 "Partition segments of [join $segment_length { and }] flops"

# Chains and the partition segment each one carries
# The south partitions take the chains whose flops lie in the south of
# the spine, the north ones those in the north. A segment in a group that
# clocks earlier than the top (u_way0, u_way1) gets a lockup latch at its
# output. One in a later group (u_way2, u_way3) needs none there, since
# its output feeds a top flop that clocks earlier; its input has the RTL's
# lockup latch on G2 ahead of it.
set chain_plan {
  8 {} {}
  0 u_way1 0
  1 u_way1 1
  2 u_way3 0
  3 u_way3 1
  4 u_way0 0
  5 u_way0 1
  6 u_way2 0
  7 u_way2 1
  9 {} {}
}
set earlier_groups {u_way0 u_way1}

# Entry and exit flops of the RTL's scan stages, by chain (synthesis names
# the exit flops after the scan_out bits that they drive)
set port_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match u_scan_ports.* $name] || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp {entry_q\\?\[([0-9])\\?\]} $name -> chain] } {
    dict set port_flops entry,$chain $inst
  } elseif { [regexp {\.(?:exit_q|scan_out)\\?\[([0-9])\\?\]} $name -> chain] } {
    dict set port_flops exit,$chain $inst
  } elseif { [regexp {g_segment\\?\[([0-9])\\?\]\.g_middle\.middle_q} $name -> chain] } {
    dict set port_flops middle,$chain $inst
  } else {
    utl::error FLW 960 "Scan stage flop $name is neither an entry, a middle nor an exit flop"
  }
}
set middle_chains {2 3 6 7}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach kind [concat entry exit [expr { $chain in $middle_chains ? "middle" : "" }]] {
    if { ![dict exists $port_flops $kind,$chain] } {
      utl::error FLW 961 "No $kind flop of chain $chain in u_scan_ports"
    }
  }
}
if { [dict size $port_flops] != 2 * $chain_count + [llength $middle_chains] } {
  utl::error FLW 962 "[dict size $port_flops] scan stage flops, [expr { 2 * $chain_count + [llength $middle_chains] }] planned"
}

# Top flops, with each synchronizer's second stage tied behind its first
set flops {}
set follower [dict create]
set followers {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match u_scan_ports.* [$inst getName]] } {
    continue
  }
  lappend flops $inst
  if { [string match *stage1* [$inst getName]] } {
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
        set second [$iterm getInst]
      }
    }
    if { $second eq "" } {
      utl::error FLW 953 "No second stage behind [$inst getName]"
    }
    dict set follower [$inst getName] $second
    lappend followers [$second getName]
  }
}

# Serpentine order
set keyed {}
foreach inst $flops {
  if { [lsearch -exact $followers [$inst getName]] >= 0 } {
    continue
  }
  lassign [scan_center $inst] x y
  set band [expr { int($y / ($band_height * $dbu)) }]
  set key [expr { $band % 2 ? -$x : $x }]
  lappend keyed [list $band $key $inst]
}
# The register port's flops take their test clock through a second mux
# and a tree of their own, which comes well ahead of the rest of group 2.
# A shift from one of them into a later-clocked flop would break hold, so
# they all go to the tail of the last chain, where only the scan output
# follows them.
set register_mux [$block findInst {u_clocking.u_reg_clk_mux.u_mux}]
if { $register_mux eq "NULL" } {
  utl::error FLW 959 "No register port clock mux"
}
set register_clock [[$register_mux findITerm X] getNet]
set ordered {}
set register_tail {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set inst [lindex $item 2]
  set unit [list $inst]
  if { [dict exists $follower [$inst getName]] } {
    lappend unit [dict get $follower [$inst getName]]
  }
  if { [[$inst findITerm CLK] getNet] eq $register_clock } {
    lappend register_tail {*}$unit
  } else {
    lappend ordered {*}$unit
  }
}
lappend ordered {*}$register_tail
utl::info FLW 949 "[llength $register_tail] register port flops at the tail of the last chain"

# Chain lengths
set segments_total 0
foreach {chain way segment} $chain_plan {
  if { $way ne "" } {
    incr segments_total [lindex $segment_length $segment]
  }
}
set total [expr { [llength $ordered] + $segments_total + [dict size $port_flops] }]
set base [expr { $total / $chain_count }]
set extra [expr { $total % $chain_count }]

# Scan enable
# The flops take the buffered scan_en, behind the port's input buffer.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable_net getITerms]
if { [llength $port_loads] == 1 && [string match sg13g2_buf* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# Instance that a partition's scan input is driven from, back through
# buffers and inverters
proc scan_source { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The RTL's last entry stage of a chain, as a pattern of its instance
# name: the entry flop of a chain into G0, the G2 latch of one into G3 or
# G4, else the G0 latch
proc scan_entry_pattern { chain } {
  set index "\\\\?\\\[$chain\\\\?\\\]"
  if { $chain in {4 5} } {
    return "^u_scan_ports\\.entry_q$index"
  } elseif { $chain in {2 3 6 7} } {
    return "^u_scan_ports\\.g_segment$index\\.g_middle\\.u_middle_latch\\.u_latch\$"
  }
  return "^u_scan_ports\\.g_chain$index\\.g_later_group\\.u_entry_latch\\.u_latch\$"
}

proc scan_find { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 965 "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

# Entry and middle flops take their data input on their scan input too, so
# that they sample the chain in every mode
foreach {key flop} $port_flops {
  foreach pin {SCD SCE} {
    scan_free [$flop findITerm $pin]
  }
  [$flop findITerm SCE] connect $scan_enable_net
  if { ![string match exit,* $key] } {
    set data [[$flop findITerm D] getNet]
    if { $data eq "NULL" } {
      utl::error FLW 963 "Scan stage flop [$flop getName] has no data input"
    }
    [$flop findITerm SCD] connect $data
  }
}

# Stitching
# A chain never ends on a synchronizer's first stage: where a cut falls
# between the two stages, the second goes with the first and the next
# chain is one flop shorter.
set position 0
set index 0
set latches 0
set carry 0
foreach {chain way segment} $chain_plan {
  set length [expr { $base + ($index < $extra ? 1 : 0) + $carry }]
  set carry 0
  incr index
  set stage_flops [expr { $chain in $middle_chains ? 3 : 2 }]
  if { $way ne "" } {
    set top_length [expr { $length - [lindex $segment_length $segment] - $stage_flops }]
  } else {
    set top_length [expr { $length - $stage_flops }]
  }
  set last [lindex $ordered [expr { $position + $top_length - 1 }]]
  if { $last ne "" && [dict exists $follower [$last getName]] } {
    incr top_length
    incr length
    set carry -1
  }
  set members [lrange $ordered $position [expr { $position + $top_length - 1 }]]
  incr position $top_length
  if { [llength $members] != $top_length } {
    utl::error FLW 954 "Chain $chain has [llength $members] top flops, $top_length planned"
  }

  if { $way eq "" } {
    # Top flops behind the chain's G0 lockup latch
    set latch [scan_find $block [scan_entry_pattern $chain]]
    set previous [scan_net_of [$latch findITerm Q]]
  } else {
    # Partition segment, entered from the chain's entry stages as the RTL connects them
    set way_inst [$block findInst $way]
    set way_in [$way_inst findITerm "scan_in\[$segment\]"]
    set way_out [$way_inst findITerm "scan_out\[$segment\]"]
    set source [scan_source [$way_in getNet]]
    if { ![regexp [scan_entry_pattern $chain] $source] } {
      utl::error FLW 958 "$way scan_in\[$segment\] is driven from '$source', not from the entry stages of chain $chain"
    }
    set previous [scan_net_of $way_out]
    if { $way in $earlier_groups } {
      lassign [scan_center $way_out] pin_x pin_y
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      scan_place_near $latch $pin_x $pin_y
      scan_place_near $tie $pin_x $pin_y
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$way_inst findITerm clk] getNet]
      [$latch findITerm RESET_B] connect [scan_net_of [$tie findITerm L_HI]]
      set previous [scan_net_of [$latch findITerm Q]]
      incr latches
    }
  }

  # Top flops
  foreach flop $members {
    foreach pin {SCD SCE} {
      scan_free [$flop findITerm $pin]
    }
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable_net
    set previous [scan_net_of [$flop findITerm Q]]
  }

  # Exit flop, which drives scan_out
  [[dict get $port_flops exit,$chain] findITerm SCD] connect $previous
  utl::info FLW 955 "Chain $chain: [llength $members] top flops[expr { $way eq "" ? "" : " and $way segment $segment" }], $length in all"
}

if { $position != [llength $ordered] } {
  utl::error FLW 956 "[expr { [llength $ordered] - $position }] top flops left off the chains"
}
utl::info FLW 957 "Stitched $chain_count chains of $base to [expr { $base + ($extra > 0) }] flops with $latches lockup latches"

global_connect
