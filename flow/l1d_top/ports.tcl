# Port buffers of the feedthrough ports

# The load/store and register ports reach the spine through the
# partitions' feedthroughs, whose buffers serve as their port buffers. A
# port buffer of the top's own would sit in the spine, so each of these
# nets would cross a partition twice where the top has no routing room.
set block [ord::get_db_block]
set removed 0

proc only_partition_pins { net skip } {
  set count 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $skip } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master getName] eq "l1d_way" } {
      incr count
    } elseif { ![string match sg13g2_antenna* [$master getName]] } {
      return 0
    }
  }
  return [expr { $count > 0 }]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match ls_* $name] && ![string match rp_* $name] } {
    continue
  }
  set port_net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" } {
    set loads [$port_net getITerms]
    if { [llength $loads] != 1 } {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if { ![string match sg13g2_buf* [[$buffer getMaster] getName]] } {
      continue
    }
    set inner_net [[$buffer findITerm X] getNet]
    if { ![only_partition_pins $inner_net [$buffer findITerm X]] } {
      continue
    }
    foreach iterm [$inner_net getITerms] {
      if { [$iterm getInst] ne $buffer } {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
  } else {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      continue
    }
    set buffer [$driver getInst]
    if { ![string match sg13g2_buf* [[$buffer getMaster] getName]] || [llength [$port_net getITerms]] != 1 } {
      continue
    }
    set inner_net [[$buffer findITerm A] getNet]
    if { ![only_partition_pins $inner_net [$buffer findITerm A]] } {
      continue
    }
    $bterm disconnect
    $bterm connect $inner_net
  }
  odb::dbInst_destroy $buffer
  incr removed
}
foreach net [$block getNets] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 942 "Removed $removed port buffers of feedthrough ports"

# Every feedthrough port must reach partition pins alone. The tied
# read bits above the widest register take no feedthrough.
set stray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ([string match ls_* $name] || [string match rp_* $name]) && ![only_partition_pins [$bterm getNet] ""]
       && ![string match {rp_rdata\[2[5-9]\]} $name] && ![string match {rp_rdata\[3[01]\]} $name] } {
    lappend stray $name
  }
}
if { [llength $stray] > 0 } {
  utl::error FLW 948 "[llength $stray] feedthrough ports reach cells of the top: [lrange $stray 0 9]"
}
