# Shift clock stagger of the five groups, flat, at the slow and fast corners (run in sta)

set minimum_separation 3.0
set corners {slow fast}

# Both corners
# Without STAGGER_CORNER the script runs itself once for each corner, in parallel, because a session
# loads one corner only. The separations are judged at both.
if {![info exists ::env(STAGGER_CORNER)]} {
  set sessions {}
  foreach corner $corners {
    set ::env(STAGGER_CORNER) $corner
    dict set sessions $corner [open |[list [info nameofexecutable] -no_splash -exit [info script] 2>@1] r]
  }
  unset ::env(STAGGER_CORNER)
  set verdicts {}
  set failed 0
  dict for {corner channel} $sessions {
    set output [read $channel]
    if {[catch {close $channel}]} {
      set failed 1
    }
    puts -nonewline $output
    if {[regexp -line "^STAGGER $corner (PASS|FAIL) (.*)$" $output -> verdict figures]} {
      lappend verdicts "$corner $figures"
      set failed [expr {$failed || $verdict ne "PASS"}]
    } else {
      lappend verdicts "$corner no result"
      set failed 1
    }
  }
  puts "STAGGER [expr {$failed ? "FAIL" : "PASS"}] [join $verdicts {; }]"
  exit $failed
}

set corner $::env(STAGGER_CORNER)
if {$corner ni $corners} {
  puts "FAIL  STAGGER_CORNER must be slow or fast"
  exit 2
}

# Design, parasitics and the shift constraints
# In shift, group G0 is clk itself and the SDC creates clk_g1 to clk_g4 on the clock muxes' outputs; it
# sets the 5% early and late derates.
set ::env(FLAT_MODE) shift
set ::env(FLAT_CORNER) $corner
set ::design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
require {[llength [get_clocks -quiet clk_g0]] == 0} "the SDC creates no clk_g0, since G0 is clk"
for {set group 1} {$group < 5} {incr group} {
  require {[llength [get_clocks -quiet clk_g$group]] == 1} "the SDC creates clk_g$group"
}

# The first timing query finds the arrivals that the path iterators read.
worst_slack -max

# Clock arrival at every register clock pin
# The group of a pin is the group clock that reaches it. Early arrivals carry the early derate and
# late ones the late derate, as the timer's min and max paths do. Lockup latches and the scan entry and
# exit stages sit in the top but take G0's clock or the launching group's, so only they may belong to
# another level's group.
set owner {0 u_way0 1 u_way1 2 top 3 u_way2 4 u_way3}
set ungrouped {}
set misplaced {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ clk(?:_g(\d))? ([v^]) \(clock prop\)} [$path tag] -> group mark]} continue
        if {$group eq ""} { set group 0 }
        dict lappend found $group $transition $side [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
  }
  if {[dict size $found] != 1} {
    lappend ungrouped "$name ([join [dict keys $found] ,])"
    continue
  }
  set group [dict keys $found]
  set where [expr {[regexp {^(u_way[0-3])/} $name -> way] ? $way : "top"}]
  if {$where ne [dict get $owner $group] && ![string match scan_lockup_* $name] && ![string match u_scan_ports.* $name]} {
    lappend misplaced "$name in G$group"
  }
  set kind [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match RM_* $kind] ? "sram" : [string match *dll* $kind] ? "latch" : "flop"}]
  dict incr counts $group,$kind
  foreach {edge side latency} [dict get $found $group] {
    set key $group,$edge,$side
    if {![dict exists $arrivals $key]} {
      dict set arrivals $key [list $latency $name]
    } elseif {($side eq "min") == ($latency < [lindex [dict get $arrivals $key] 0])} {
      dict set arrivals $key [list $latency $name]
    }
  }
}
require {[llength $ungrouped] == 0} "register clock pins without exactly one group clock: [llength $ungrouped] [lrange $ungrouped 0 4]"
require {[llength $misplaced] == 0} "register clock pins in another group's level: [llength $misplaced] [lrange $misplaced 0 4]"
set reached 1
foreach group {0 1 2 3 4} {
  foreach key {rise,min rise,max fall,min fall,max} {
    set reached [expr {$reached && [dict exists $arrivals $group,$key]}]
  }
}
require {$reached} "every group clock reaches registers on both edges"
if {!$reached} {
  puts "STAGGER $corner FAIL [join $failures {; }]"
  exit 1
}
proc early {group edge} { lindex [dict get $::arrivals $group,$edge,min] 0 }
proc late {group edge} { lindex [dict get $::arrivals $group,$edge,max] 0 }

# Common path
# Two groups share the clock gate and the delay line up to the earlier
# group's tap, and an edge cannot be early and late on the same cells at
# once, so that path's derate difference is credited back, as the timer's
# reconvergence pessimism removal does. The branch is the last pin ahead of
# the group's mux whose net also feeds the rest of the line.
proc branch_pin {group} {
  set pin ""
  foreach cell [get_cells -quiet *g_group*.u_mux.u_mux] {
    if {[regexp {g_group\\?\[([0-9])\\?\]} [get_full_name $cell] -> found] && $found == $group} {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==A1"]
    }
  }
  if {[llength $pin] != 1} {
    return ""
  }
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set cell [get_cells -of_objects $driver]
    if {[llength $loads] > 1 || [string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
      return $driver
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}
set credits {}
set branches {}
for {set group 0} {$group < 5} {incr group} {
  set branch [branch_pin $group]
  require {$branch ne ""} "the delay line branch ahead of the G$group mux is found"
  foreach edge {rise fall} {
    if {$branch eq ""} {
      dict set credits $group,$edge 0.0
      continue
    }
    set late_arrival [get_property $branch arrival_max_$edge]
    set early_arrival [get_property $branch arrival_min_$edge]
    dict set credits $group,$edge [expr {$late_arrival - $early_arrival}]
    dict set branches $group [get_full_name $branch]
  }
}
# The later branch lies further down the line, so two groups share the path up to the earlier one.
proc credit {first second edge} {
  expr {min([dict get $::credits $first,$edge], [dict get $::credits $second,$edge])}
}

# Groups
puts ""
puts "Shift clock arrival, corner $corner, 5% OCV, common path credited (ns)"
puts "  netlists  $top_netlist, $way_netlist"
puts "  SPEF      $top_spef, $way_spef (u_way0 to u_way3)"
puts [format "%-5s %-7s %6s %6s %5s %9s %9s %7s %9s %9s %7s" \
  group level flops latches srams rise_min rise_max spread fall_min fall_max spread]
for {set group 0} {$group < 5} {incr group} {
  set count {}
  foreach kind {flop latch sram} {
    lappend count [expr {[dict exists $counts $group,$kind] ? [dict get $counts $group,$kind] : 0}]
  }
  puts [format "G%-4d %-7s %6d %6d %5d %9.3f %9.3f %7.3f %9.3f %9.3f %7.3f" $group [dict get $owner $group] {*}$count \
    [early $group rise] [late $group rise] [expr {[late $group rise] - [early $group rise]}] \
    [early $group fall] [late $group fall] [expr {[late $group fall] - [early $group fall]}]]
}
for {set group 0} {$group < 5} {incr group} {
  puts "  G$group earliest rise at [lindex [dict get $arrivals $group,rise,min] 1], latest at [lindex [dict get $arrivals $group,rise,max] 1]"
}
for {set group 0} {$group < 5} {incr group} {
  if {[dict exists $branches $group]} {
    puts [format "  G%d common path to %s, credit %.3f ns rise, %.3f ns fall" $group [dict get $branches $group] \
      [dict get $credits $group,rise] [dict get $credits $group,fall]]
  }
}

# Separations
# Rising edges shift the chains and are judged, both within a period and from
# the later group to the earlier one's edge a period on. Falling edges are
# reported only.
set period [get_property [get_clocks clk] period]
puts ""
puts [format "%-7s %12s %12s %12s" pair rise_sep_ns wrap_sep_ns fall_sep_ns]
set closest ""
for {set first 0} {$first < 5} {incr first} {
  for {set second [expr {$first + 1}]} {$second < 5} {incr second} {
    set rise [expr {[early $second rise] - [late $first rise] + [credit $first $second rise]}]
    set wrap [expr {$period + [early $first rise] - [late $second rise] + [credit $first $second rise]}]
    set fall [expr {[early $second fall] - [late $first fall] + [credit $first $second fall]}]
    puts [format "G%d-G%d   %12.3f %12.3f %12.3f" $first $second $rise $wrap $fall]
    require {$rise >= $minimum_separation} [format "G%d-G%d rising edges %.3f ns apart" $first $second $rise]
    require {$wrap >= $minimum_separation} [format "G%d rising edge %.3f ns ahead of G%d's next" $second $wrap $first]
    foreach {value pair} [list $rise G$first-G$second $wrap G$second-G$first+] {
      if {$closest eq "" || $value < [lindex $closest 0]} {
        set closest [list $value $pair]
      }
    }
  }
}

# Two steps against the half period
# A lockup latch holds a bit across at most two steps, so its hold margin is the half period less
# the offset from the earliest edge of one group to the latest edge of the group two steps later.
puts ""
set widest ""
for {set first 0} {$first < 3} {incr first} {
  set second [expr {$first + 2}]
  set offset [expr {[late $second rise] - [early $first rise] - [credit $first $second rise]}]
  puts [format "G%d-G%d two-step offset %.3f ns, %.3f ns inside the %.1f ns half period" \
    $first $second $offset [expr {$half_period - $offset}] $half_period]
  if {$widest eq "" || $offset > [lindex $widest 0]} {
    set widest [list $offset G$first-G$second]
  }
}
if {$corner eq "slow"} {
  require {[lindex $widest 0] < $half_period} [format "two-step offset %.3f ns within the half period" [lindex $widest 0]]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "STAGGER %s %s closest rising edges %.3f ns (%s), widest two-step offset %.3f ns (%s) of %.1f ns%s" \
  $corner $verdict {*}$closest {*}$widest $half_period [expr {[llength $failures] ? "; [llength $failures] failed checks" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
