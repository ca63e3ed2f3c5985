# Delay line held again
set block [ord::get_db_block]
foreach name $::delay_line_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Register port test clock
# In test mode the register port's flops belong to group 2, through a
# second clock mux behind the group's own. The tree builder hangs that mux
# on a leaf of the group's tree, which puts its flops too late for the
# stagger, so the mux takes the group clock at the root of the tree.
set group_mux [$block findInst {u_clocking.g_group\[2\].u_mux.u_mux}]
set register_mux [$block findInst {u_clocking.u_reg_clk_mux.u_mux}]
if { $group_mux eq "NULL" || $register_mux eq "NULL" } {
  utl::error FLW 961 "Clock muxes of group 2 not found"
}
set root_net [[$group_mux findITerm X] getNet]
set register_input [$register_mux findITerm A1]
$register_input disconnect
$register_input connect $root_net
utl::info FLW 962 "Register port clock mux taken to [$root_net getName]"

# Single-sink group clocks
# A group whose only sink is its partition's clock pin gets no tree, which
# leaves a long wire and a slow edge at the pin. Two buffers along the way
# match the two levels of the groups that have trees.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set buffer_master [lindex [get_lib_cells */sg13g2_buf_16] 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![string match {u_clocking.g_group*.u_mux.u_mux} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "l1d_way" } {
    continue
  }
  set sink [lindex $loads 0]
  set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  lassign [$inst getLocation] x0 y0
  set box [$sink getBBox]
  set x1 [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y1 [expr { ([$box yMin] + [$box yMax]) / 2 }]
  regexp {g_group\\?\[([0-9])\\?\]} [$inst getName] -> group
  set index 0
  foreach fraction {0.33 0.67} {
    set x [expr { ($x0 + $fraction * ($x1 - $x0)) / double($dbu) }]
    set y [expr { ($y0 + $fraction * ($y1 - $y0)) / double($dbu) }]
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $sink_name] -location [list $x $y] \
      -buffer_name "group_clock_buffer_${group}_$index" -net_name "group_clock_${group}_$index"
    incr index
  }
  utl::info FLW 965 "Two buffers on the group clock of $sink_name"
}
global_connect

# Timing repair once the clock tree is built

# The stock repair after the tree runs against the SDC as it was read
# before the tree, which times port budgets from ideal clocks. The SDC is
# read again with the tree built, so that its budgets follow the tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register port test clock delay
# From the root of group 2 the register port's flops see only their own
# small tree, so in shift and capture they clock ahead of the group's other
# flops. Delay cells ahead of the mux make up the difference between the
# two trees, measured here in functional mode, where each tree has a clock
# of its own.
proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 963 "No clock arrival at [llength $pins] register pins"
  }
  return [expr { $sum / $count }]
}
set group_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { ![string match u_way* [get_full_name $pin]] } {
    lappend group_pins $pin
  }
}
set register_pins [all_registers -clock reg_clk -clock_pins]
set group_root [get_pins -of_objects [get_cells {u_clocking.g_group\[2\].u_mux.u_mux}] -filter "lib_pin_name==X"]
set register_root [get_pins -of_objects [get_cells {u_clocking.u_reg_clk_mux.u_mux}] -filter "lib_pin_name==X"]
set register_mux_input [get_pins -of_objects [get_cells {u_clocking.u_reg_clk_mux.u_mux}] -filter "lib_pin_name==A0"]
set group_tree [expr { [mean_arrival $group_pins] - [get_property $group_root arrival_max_rise] }]
set register_tree [expr { [mean_arrival $register_pins] - [get_property $register_mux_input arrival_max_rise] }]
set delay_master [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set cell_delay 0.6
set delay_count [expr { max(0, int(round(($group_tree - $register_tree) / $cell_delay))) }]
lassign [$register_mux getLocation] mux_x mux_y
for {set index 0} {$index < $delay_count} {incr index} {
  insert_buffer -buffer_cell $delay_master -load_pins [get_pins -of_objects [get_cells {u_clocking.u_reg_clk_mux.u_mux}] -filter "lib_pin_name==A1"] \
    -location [list [expr { $mux_x / double([$block getDbUnitsPerMicron]) }] [expr { $mux_y / double([$block getDbUnitsPerMicron]) }]] \
    -buffer_name "reg_test_clock_delay_$index" -net_name "reg_test_clock_$index"
}

# The cells take their supplies before they are held, since global
# connection skips held cells.
global_connect
# Cells found by prefix, since insert_buffer may append a number to the
# name
for {set index 0} {$index < $delay_count} {incr index} {
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "reg_test_clock_delay_${index}*"]
  if { [llength $found] != 1 } {
    utl::error FLW 916 "Register port test clock delay cell $index: found [llength $found] cells named reg_test_clock_delay_${index}*"
  }
  [$block findInst [lindex $found 0]] setDoNotTouch 1
}
utl::info FLW 964 [format "Register port test clock: group 2 tree %.3f ns, register tree with its mux %.3f ns, %d delay cells" \
  $group_tree $register_tree $delay_count]
estimate_parasitics -placement

# Scan port flops
# The chains' entry and exit flops (u_scan_ports) hang on group G0, whose
# tree from clk is shorter than the one of the top's own flops. On each
# leaf net that reaches them, a buffer and as many delay cells as the gap
# asks go ahead of them, to bring them to the mean arrival of the top's
# other flops. In shift they stay G0 flops, because the stagger's steps are
# counted from the group clocks' mean arrivals and the test-mode hold
# repair after this step sees the paths into them.
# This sizing from placement estimates overshoots on the routed layout, and
# the ECO stage (eco_scan_port_clock) takes the cells out again where the
# flops come nearer the mean without them.
set scan_port_pins {}
set other_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if { [string match u_way* $name] } {
    continue
  }
  if { [regexp {^u_scan_ports\.(entry_q|scan_out)\[} $name] } {
    lappend scan_port_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if { [llength $scan_port_pins] != 20 } {
  utl::error FLW 917 "Expected 20 scan entry and exit flops, found [llength $scan_port_pins]"
}
set flop_mean [mean_arrival $other_pins]
set scan_nets [dict create]
foreach pin $scan_port_pins {
  dict lappend scan_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set scan_buffer_master [lindex [get_lib_cells */sg13g2_buf_4] 0]
set scan_buffer_delay 0.15
set scan_group 0
set scan_cells {}
dict for {net pins} $scan_nets {
  set gap [expr { $flop_mean - [mean_arrival $pins] }]
  # Within a quarter of a nanosecond nothing is added; beyond it a buffer,
  # and a delay cell for each further 0.6 ns, rounded.
  set count [expr { max(0, int(round(($gap - $scan_buffer_delay) / $cell_delay))) }]
  set added [expr { $gap > 0.25 }]
  utl::info FLW 918 [format "Scan port flops on %s: %d flops, %.3f ns before the mean of the top's flops, %s" \
    $net [llength $pins] $gap [expr { $added ? "a buffer and $count delay cells" : "nothing added" }]]
  if { !$added } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set location [list [expr { $sum_x / [llength $pins] / $dbu }] [expr { $sum_y / [llength $pins] / $dbu }]]
  # Each cell goes in next to the flops, so the first delay cell ends
  # furthest up and the buffer drives the flops.
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_master -load_pins $pins -location $location \
      -buffer_name "scan_port_clock_delay_${scan_group}_$index" -net_name "scan_port_clock_${scan_group}_$index"
    lappend scan_cells "scan_port_clock_delay_${scan_group}_$index"
  }
  insert_buffer -buffer_cell $scan_buffer_master -load_pins $pins -location $location \
    -buffer_name "scan_port_clock_buffer_${scan_group}" -net_name "scan_port_clock_${scan_group}"
  lappend scan_cells "scan_port_clock_buffer_${scan_group}"
  incr scan_group
}
global_connect
# Cells found by prefix and counted
set found [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "scan_port_clock_*"]
if { [llength $found] != [llength $scan_cells] } {
  utl::error FLW 919 "Scan port clock cells: [llength $scan_cells] inserted, [llength $found] named scan_port_clock_*"
}
foreach name $found {
  [$block findInst $name] setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
