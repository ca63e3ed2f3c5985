# Netlist and delays of one level at one corner for the netlist simulations
#
#   SDF_ODB=x.odb SDF_LIBS="..." SDF_OUT=x.sdf SDF_VERILOG=x.v SDF_KEEP=scan|sequential SDF_DELAY=late|early \
#     [SDF_SPEF=x.spef] openroad -no_init -exit write_sdf.tcl
#   SDF_NETLIST=synth.v SDF_DESIGN=l1d_way SDF_LEFS="..." ...   a synthesized netlist, with no wires

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(SDF_NETLIST)] && $::env(SDF_NETLIST) ne "" } {
  foreach lef $::env(SDF_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SDF_NETLIST)
  link_design $::env(SDF_DESIGN)
} else {
  read_db $::env(SDF_ODB)
}
set block [ord::get_db_block]

# Parasitics
# Without a SPEF the wires of a database are estimated from placement with
# the kit's layer resistance and capacitance.
if { [info exists ::env(SDF_SPEF)] && $::env(SDF_SPEF) ne "" } {
  read_spef $::env(SDF_SPEF)
  puts "parasitics: $::env(SDF_SPEF)"
} elseif { [info exists ::env(SDF_NETLIST)] && $::env(SDF_NETLIST) ne "" } {
  puts "parasitics: none, synthesized netlist"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# Plain instance names
# Icarus splits SDF instance paths at every dot, escaped or not, so the
# netlist and its SDF are written with dots and brackets made underscores.
set taken [dict create]
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] _]
  if { $plain eq $name } {
    continue
  }
  if { [dict exists $taken $plain] } {
    error "instance name $plain would be taken twice"
  }
  dict set taken $plain 1
  $inst rename $plain
}

# Fillers, decaps and diodes stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SDF_VERILOG)
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT).full

# Cells that keep their delays
# Icarus finds each SDF instance by a linear search of its scope, so a flat
# netlist with every cell and wire annotated takes hours to load. The flops
# and latches always keep their delays, which order their outputs after the
# clock edge however deep the tree. With SDF_KEEP=scan the clock network and
# the scan paths keep theirs too, and the rest of the logic, which shift
# mode deselects, switches in zero time.
proc master_of { inst } {
  return [[$inst getMaster] getName]
}
proc is_sequential { inst } {
  return [regexp {^sg13g2_(sdf|df|dl[hl]|slgcp)} [master_of $inst]]
}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set kept [dict create]
set wired [dict create]
foreach inst [$block getInsts] {
  if { [is_sequential $inst] } {
    dict set kept [$inst getName] 1
  }
}

if { $::env(SDF_KEEP) eq "scan" } {
  # Clock network, from every clock pin and partition clock back to the ports
  set pending {}
  foreach inst [$block getInsts] {
    if { [is_sequential $inst] } {
      set pins {CLK GATE GATE_N}
    } elseif { [master_of $inst] eq "l1d_way" } {
      set pins {clk}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        dict set wired "[$inst getName] $pin" 1
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if { $driver eq "" } {
      continue
    }
    set inst [$driver getInst]
    if { [is_sequential $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    dict set kept [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        dict set wired "[$inst getName] [[$iterm getMTerm] getName]" 1
        lappend pending [$iterm getNet]
      }
    }
  }

  # Scan paths, from every scan input and scan_out port back through
  # buffers, inverters and hold delays
  set scan_nets {}
  foreach inst [$block getInsts] {
    set master [master_of $inst]
    if { [string match sg13g2_sdf* $master] } {
      set pins {SCD}
    } elseif { [regexp {^sg13g2_dl[hl]} $master] } {
      set pins {D}
    } else {
      continue
    }
    foreach pin $pins {
      lappend scan_nets [[$inst findITerm $pin] getNet]
      dict set wired "[$inst getName] $pin" 1
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend scan_nets [$bterm getNet]
    }
  }
  foreach net $scan_nets {
    while { $net ne "NULL" } {
      set driver [driver_of $net]
      if { $driver eq "" } {
        break
      }
      set cell [$driver getInst]
      if { ![regexp {^sg13g2_(buf|inv|dlygate)} [master_of $cell]] } {
        break
      }
      dict set kept [$cell getName] 1
      dict set wired "[$cell getName] A" 1
      set net [[$cell findITerm A] getNet]
    }
  }
} elseif { $::env(SDF_KEEP) ne "sequential" } {
  error "SDF_KEEP is scan or sequential"
}
puts "delays kept on [dict size $kept] of [llength [$block getInsts]] instances"

# Filtered SDF
# Icarus takes the middle of min:typ:max, which is set to the late or the
# early delay. Timing checks are dropped, since Icarus does not run them.
set field [dict get {early 1 late 3} $::env(SDF_DELAY)]
proc pick { line field } {
  regsub -all {\((-?[0-9.]+):(-?[0-9.]*):(-?[0-9.]+)\)} $line "(\\$field:\\$field:\\$field)" line
  return $line
}
set full [open $::env(SDF_OUT).full r]
set out [open $::env(SDF_OUT) w]
set state header
set buffer {}
while { [gets $full line] >= 0 } {
  if { $state eq "header" } {
    if { $line eq " (CELL" } {
      set state cell
      set buffer [list $line]
      continue
    }
    if { [regexp {^ \((VOLTAGE|PROCESS|TEMPERATURE)} $line] } {
      continue
    }
    puts $out $line
  } elseif { $state eq "cell" } {
    lappend buffer $line
    if { [regexp {^  \(INSTANCE ?(.*)\)$} $line -> instance] } {
      if { $instance eq "" } {
        set state design
        set wires 0
      } elseif { [dict exists $kept $instance] } {
        set state keep
        puts $out [join $buffer "\n"]
      } else {
        set state skip
      }
    }
  } elseif { $line eq " )" } {
    # Icarus rejects an empty ABSOLUTE, so the design's own cell goes only with a wire in it
    if { $state eq "design" && $wires > 0 } {
      lappend buffer $line
      puts $out [join $buffer "\n"]
    } elseif { $state eq "keep" } {
      puts $out $line
    }
    set state header
  } elseif { $state eq "design" } {
    if { [regexp {^\s+\(INTERCONNECT \S+ (\S+)\.([^.\s\[]+)(\[[0-9]+\])? } $line -> instance pin] } {
      if { [dict exists $wired "$instance $pin"] } {
        lappend buffer [pick $line $field]
        incr wires
      }
    } elseif { ![string match *INTERCONNECT* $line] } {
      lappend buffer $line
    }
  } elseif { $state eq "keep" } {
    if { [string match "  (TIMINGCHECK" $line] } {
      set state timing
    } else {
      puts $out [pick $line $field]
    }
  } elseif { $state eq "timing" } {
    if { $line eq "  )" } {
      set state keep
    }
  }
}
close $full
close $out
file delete $::env(SDF_OUT).full
