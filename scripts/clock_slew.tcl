# Slew at every clock-tree pin, each mode and corner, on the final netlist and parasitics
#
#   SLEW_DESIGN=l1d_top sta -no_init -no_splash -exit scripts/clock_slew.tcl

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "FAIL clock slew: $message"
  exit 1
}

if { ![info exists ::env(SLEW_DESIGN)] } {
  fail "SLEW_DESIGN names no design"
}
set design $::env(SLEW_DESIGN)
set netlist [setting SLEW_NETLIST build/$design/final.v]
set spef [setting SLEW_SPEF build/$design/final.spef]
set sdc [setting SLEW_SDC flow/sdc/$design.sdc]
set views [setting SLEW_VIEWS build/l1d_way/views]
set modes [setting SLEW_MODES {func shift capture mbist}]
set corners {slow typ fast}
if { ![file readable $spef] } {
  fail "no parasitics $spef"
}
foreach file [list $netlist $sdc] {
  if { ![file readable $file] } {
    fail "no file $file"
  }
}

# Modes
# The SDC is read once a session, so each mode runs in a session of its own.
if { ![info exists ::env(SLEW_MODE)] } {
  set failed {}
  set rows 0
  set notes {}
  puts [format "%-8s %-5s %5s %8s %8s %8s %9s %5s  %s" mode corner pins "max ns" "slew ns" "limit ns" "margin ns" over \
    "pin with least margin"]
  foreach mode $modes {
    set ::env(SLEW_MODE) $mode
    catch { exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1 } output
    set verdict ""
    foreach line [split $output "\n"] {
      regexp {^mode \S+ (PASS|FAIL)} $line -> verdict
      if { [regexp {^row (.*)$} $line -> text] } {
        puts $text
        incr rows
      } elseif { [regexp {^(note|limit) (.*)$} $line -> kind text] && $text ni $notes } {
        puts "$kind: $text"
        lappend notes $text
      }
    }
    if { $verdict ne "PASS" } {
      lappend failed $mode
    }
    if { $verdict eq "" } {
      set reasons [lsearch -all -inline -regexp [split $output "\n"] {^(FAIL|Error)}]
      if { [llength $reasons] == 0 } {
        set reasons [lrange [split $output "\n"] end-10 end]
      }
      puts "$mode not measured:"
      puts [join $reasons "\n"]
    }
  }
  if { [llength $failed] > 0 } {
    fail "$design over its limit or not measured in [join $failed {, }]"
  }
  puts "PASS clock slew: $design, every clock-tree pin within its limit in [join $modes {, }] at [join $corners {, }] ($rows mode and corner pairs)"
  exit 0
}
set mode $::env(SLEW_MODE)

# Libraries
# Liberty files of the kit by corner, SRAMs as the netlist names them, and
# the partitions' timing views for the top.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m*}
set netlist_file [open $netlist]
set netlist_text [read $netlist_file]
close $netlist_file
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist_text]]
define_corners {*}$corners
set libraries [dict create]
foreach corner $corners {
  set name [dict get $corner_names $corner]
  set files {}
  foreach pattern [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib {*}[lmap sram $srams {
    string cat $kit/sg13g2_sram/lib/${sram}_$name.lib }]] {
    set found [glob -nocomplain $pattern]
    if { [llength $found] != 1 } {
      fail "no single Liberty file $pattern"
    }
    lappend files {*}$found
  }
  foreach view [glob -nocomplain $views/*_$corner.lib] {
    set macro [string range [file tail $view] 0 end-[string length _$corner.lib]]
    if { $macro ne $design && [regexp "\n\\s*$macro\\s+\\S+\\s*\\(" $netlist_text] } {
      lappend files $view
    }
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set libraries $corner $files
}
unset netlist_text

read_verilog $netlist
link_design $design
set black_boxes {}
foreach instance [get_cells *] {
  if { [get_property $instance liberty_cell] eq "NULL" } {
    lappend black_boxes [get_full_name $instance]
  }
}
if { [llength $black_boxes] > 0 } {
  fail "no timing view for [llength $black_boxes] instances of $design, [join [lrange $black_boxes 0 4] {, }]"
}

# Parasitics
# A folder holds one SPEF a corner, named as the kit's Liberty corners, as
# the sign-off command extracts them. A file serves every corner.
if { [file isdirectory $spef] } {
  foreach corner $corners {
    set found [glob -nocomplain $spef/[dict get $corner_names $corner].spef]
    if { [llength $found] != 1 } {
      fail "no single $corner SPEF in $spef"
    }
    read_spef -corner $corner [lindex $found 0]
  }
} else {
  read_spef $spef
}

# Clock-path limits in the SDC
# Every set_max_transition that the SDC gives is recorded on its way to the
# timer, so that a limit on clock paths is read as the SDC states it.
set clock_path_limits [dict create]
proc record_limit { arguments } {
  set values {}
  set clock_path [expr { "-clock_path" in $arguments || "-data_path" ni $arguments }]
  foreach argument $arguments {
    if { ![string match -* $argument] } {
      lappend values $argument
    }
  }
  lassign $values limit objects
  if { !$clock_path } {
    return
  }
  foreach object $objects {
    if { [sta::is_object $object] && [sta::object_type $object] eq "Clock" } {
      set name [get_name $object]
      if { ![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name] } {
        dict set ::clock_path_limits $name $limit
      }
    }
  }
}
rename ::sta::set_max_transition ::sta::timer_set_max_transition
proc ::sta::set_max_transition { args } {
  ::record_limit $args
  uplevel 1 [list ::sta::timer_set_max_transition {*}$args]
}
rename ::set_max_transition {}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if { [dict size $clock_path_limits] == 0 } {
  puts "note no clock-path transition limit is set in $sdc, so clock pins are held to Liberty max_transition"
} else {
  dict for {clock limit} $clock_path_limits {
    puts [format "limit %s clock-path transition %.3f ns for %s" $mode $limit $clock]
  }
}

# Liberty max_transition
# The timer keeps its slew limits to itself, so they are read from the
# files: the pin's own value, or else the library's default.
proc liberty_limits { files } {
  set limits [dict create]
  foreach file $files {
    set stream [open $file]
    set default ""
    set scale 1.0
    set cell ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\s*time_unit\s*:\s*"?([0-9.]+)(ps|ns)} $line -> number unit] } {
        set scale [expr { $unit eq "ps" ? $number / 1000.0 : $number }]
      } elseif { [regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value] } {
        set default [expr { $value * $scale }]
      } elseif { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell] } {
        set pin ""
      } elseif { [regexp {^\s*(pin|bus|bundle)\s*\(\s*"?([^")\s]+)} $line -> kind name] } {
        set pin [expr { $kind eq "pin" ? $name : "" }]
        if { $pin ne "" && $default ne "" } {
          dict set limits $cell/$pin $default
        }
      } elseif { $pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value] } {
        dict set limits $cell/$pin [expr { $value * $scale }]
      }
    }
    close $stream
  }
  return $limits
}

# Clock-tree pins
# Every pin that a clock reaches: tree buffers, gates, muxes, the delay
# line in shift, and the register, latch and SRAM clock pins.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    lappend clock_pins $pin
  }
}
if { [llength $clock_pins] == 0 } {
  fail "no clock-tree pins in $design ($mode)"
}

set clock_names [dict create]
foreach pin $clock_pins {
  dict set clock_names [get_full_name $pin] $pin
}

# Parasitics of the tree
# A clock net that the SPEF leaves out would be timed with no wire at all.
# The tree builder's dummy loads drive nothing, so their outputs have no
# net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { ![dict exists $clock_names $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [dict get $clock_names $name]]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    lappend bare $name
  }
}
if { [llength $bare] > 0 } {
  fail "[llength $bare] clock-tree drivers of $design not or not fully annotated by $spef, [join [lrange $bare 0 4] {, }]"
}

set over_total 0
foreach corner $corners {
  set limits [liberty_limits [dict get $libraries $corner]]
  set scene [sta::find_scene $corner]
  set worst_slew -1.0
  set worst_margin ""
  set over_pins [dict create]
  set unlimited {}
  foreach pin $clock_pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scene max 0 6]) }]
      }
    }
    set limit ""
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set key $cell/[get_property $pin lib_pin_name]
    if { [dict exists $limits $key] } {
      set limit [dict get $limits $key]
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if { [dict exists $clock_path_limits $name] } {
        set clock_limit [dict get $clock_path_limits $name]
        set limit [expr { $limit eq "" ? $clock_limit : min($limit, $clock_limit) }]
      }
    }
    set worst_slew [expr { max($worst_slew, $slew) }]
    if { $limit eq "" } {
      lappend unlimited [format "%s %.3f" [get_full_name $pin] $slew]
      continue
    }
    set margin [expr { $limit - $slew }]
    if { $margin < 0 } {
      dict set over_pins [get_full_name $pin] 1
    }
    if { $worst_margin eq "" || $margin < $worst_margin } {
      set worst_margin $margin
      set worst_limit $limit
      set worst_pin [get_full_name $pin]
      set worst_pin_slew $slew
    }
  }

  # The timer's own slew check on the same pins. OpenSTA applies a
  # clock-path limit only where the clock is ideal, so with the tree built it
  # holds these pins to Liberty and design limits alone.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  set report [sta::redirect_string_end]
  set timer_only 0
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $report] {
    if { [dict exists $clock_names $name] && ![dict exists $over_pins $name] } {
      dict set over_pins $name 1
      incr timer_only
    }
  }
  if { $timer_only > 0 } {
    puts "note $mode $corner the timer finds $timer_only more clock pins over their slew limit"
  }
  set over [dict size $over_pins]

  if { $worst_margin eq "" } {
    fail "no clock-tree pin of $design has a slew limit at $corner ($mode)"
  }
  puts [format "row %-8s %-5s %5d %8.3f %8.3f %8.3f %9.3f %5d  %s" $mode $corner [llength $clock_pins] \
    $worst_slew $worst_pin_slew $worst_limit $worst_margin $over $worst_pin]
  if { [llength $unlimited] > 0 } {
    puts "note $mode $corner clock pins with no limit in Liberty or SDC, slew ns: [join $unlimited {, }]"
  }
  incr over_total $over
}

puts "mode $mode [expr { $over_total == 0 ? "PASS" : "FAIL" }] $over_total over"
