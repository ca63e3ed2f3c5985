# Placed-database gate for CI: constraints, macro legality and supply connections
#
#   CHECK_ODB=... CHECK_SDC=... CHECK_LIBS="..." openroad -no_init -exit -log LOG scripts/check_placed.tcl
#   then scripts/check_placed_log.sh LOG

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
set dbu [$block getDbUnitsPerMicron]

# Constraints
# Messages of the SDC read land in the log, where the shell wrapper looks for unmatched names.
puts "begin read_sdc"
read_sdc $::env(CHECK_SDC)
puts "end read_sdc"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set unconstrained 0
set in_list 0
foreach line [split $setup_report "\n"] {
  if { [regexp {unconstrained endpoints} $line] } {
    set in_list 1
    continue
  }
  if { [regexp {^Warning|register/latch|loop|generated clock} $line] } {
    set in_list 0
  }
  if { $in_list && [string trim $line] ne "" } {
    incr unconstrained
    if { $unconstrained <= 20 } {
      puts "  unconstrained: [string trim $line]"
    }
  }
}
puts $setup_report
verdict [expr { $unconstrained == 0 }] "unconstrained endpoints: $unconstrained"
verdict [expr { ![regexp -nocase {no clock|multiple clock|combinational loop|generated clock} $setup_report] }] \
  "check_setup reports no unclocked register, loop or broken generated clock"

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] > 0 }] "macros found: [llength $macros]"
set grid [expr { int(round(0.005 * $dbu)) }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] "$name is fixed ([$inst getPlacementStatus])"
  verdict [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                  && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] "$name inside the core"
  verdict [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }] "$name on the manufacturing grid"
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr { [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] \
                      || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin] }]
    verdict $apart "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] do not overlap"
  }
}

# Standard-cell legality
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
verdict [expr { $unplaced == 0 }] "unplaced instances: $unplaced"
set legal [expr { ![catch { check_placement -verbose } message] }]
verdict $legal "check_placement [expr { $legal ? {clean} : $message }]"

# Supply connections
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supply
      if { $open_supply <= 20 } {
        puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr { $open_supply == 0 }] "unconnected supply pins: $open_supply"
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    verdict [expr { [llength [$net getBTerms]] > 0 }] "supply net [$net getName] has a block pin"
  }
}

puts "$failures failed"
if { $failures > 0 } {
  exit 1
}
