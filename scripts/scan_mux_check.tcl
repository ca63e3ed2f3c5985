# Shift-mode deselection of every flip-flop's D pin, checked on a final database

set failures 0
proc verdict { ok message } {
  if { $ok } {
    puts "pass  $message"
  } else {
    incr ::failures
    puts "FAIL  $message"
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if { $scan_port eq "NULL" || [$scan_port getNet] eq "NULL" } {
  puts "FAIL  no scan_en port with a net in [$block getName]"
  exit 1
}
set scan_net [$scan_port getNet]

# SCE source
# Walks from a net to its driver through buffers only, and returns "" when it reaches the scan_en
# port's net or else a description of what drives it instead. Results are kept per net.
set net_source [dict create]
proc sce_source { net } {
  set start [$net getName]
  if { [dict exists $::net_source $start] } {
    return [dict get $::net_source $start]
  }
  set result ""
  while { 1 } {
    if { [$net getId] == [$::scan_net getId] } {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      set result "net [$net getName] has no driving cell and is not the scan_en port's net"
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { ![string match sg13g2_buf_* $master] } {
      set result "net [$net getName] is driven by [$cell getName] ($master)"
      break
    }
    set input [$cell findITerm A]
    set net [$input getNet]
    if { $net eq "NULL" } {
      set result "buffer [$cell getName] has an open input"
      break
    }
  }
  dict set ::net_source $start $result
  return $result
}

# Registers
# The SRAM macros count as edge-triggered registers, and the SRAM proof in formal/shift_hold covers them.
set flops 0
set macros 0
set not_scan {}
set wrong_enable {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  incr flops
  if { ![string match sg13g2_sdf* [$master getName]] } {
    lappend not_scan "[$inst getName] ([$master getName])"
    continue
  }
  set enable [$inst findITerm SCE]
  if { [$enable getNet] eq "NULL" } {
    lappend wrong_enable "[$inst getName]: SCE is open"
    continue
  }
  set source [sce_source [$enable getNet]]
  if { $source ne "" } {
    lappend wrong_enable "[$inst getName]: $source"
  }
}
puts "edge-triggered registers: $flops flip-flops, $macros SRAM or partition macros"
foreach item [lrange $not_scan 0 19] {
  puts "  not a scan flop: $item"
}
foreach item [lrange $wrong_enable 0 19] {
  puts "  scan enable: $item"
}
verdict [expr { $flops > 0 }] "flip-flops found: $flops"
verdict [expr { [llength $not_scan] == 0 }] "every flip-flop is a scan flop: [llength $not_scan] are not"
verdict [expr { [llength $wrong_enable] == 0 }] \
  "every scan flop's SCE is scan_en through buffers only: [llength $wrong_enable] are not"

# Request pins of a partition
# The top cuts hold from the spine's group clock to these pins of a later partition. Inside the partition
# every path from them must end at a scan flop's D pin or an SRAM macro pin, both inactive in shift.
# Antenna diodes, which have no output, end paths too but capture nothing.
proc has_output { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "OUTPUT" } {
      return 1
    }
  }
  return 0
}

set requests [get_ports -quiet {acc_* bist_men bist_wen bist_ren bist_addr* bist_data bist_compare bist_expect bist_clear}]
if { [llength $requests] > 0 } {
  set other_ends {}
  set endpoints [get_fanout -from $requests -endpoints_only -flat]
  foreach pin $endpoints {
    if { [get_property $pin direction] eq "output" && [llength [get_ports -quiet [get_full_name $pin]]] > 0 } {
      lappend other_ends "output port [get_full_name $pin]"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set name [get_property $pin lib_pin_name]
    if { [$master isBlock] || ![has_output $master] } {
      continue
    }
    if { [string match sg13g2_sdf* [$master getName]] && $name eq "D" } {
      continue
    }
    lappend other_ends "[get_full_name $pin] ([$master getName])"
  }
  foreach item [lrange $other_ends 0 19] {
    puts "  request path ends at $item"
  }
  verdict [expr { [llength $other_ends] == 0 }] \
    "request pin endpoints other than scan flop D pins, SRAM pins and diodes: [llength $other_ends] of [llength $endpoints]"
}

if { $failures > 0 } {
  puts "scan mux check: $failures failing"
  exit 1
}
puts "scan mux check: pass"
