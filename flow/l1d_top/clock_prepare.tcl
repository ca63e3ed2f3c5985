# Clock tree setup

# The stagger's delay cells are dont_touch so that buffer removal keeps
# them, but the tree builder stops on a dont_touch cell at a net it
# buffers (the line's input and its taps). They are released for the tree
# and held again once it is built.
set ::delay_line_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    lappend ::delay_line_cells [$inst getName]
  }
}
utl::info FLW 960 "Delay line: [llength $::delay_line_cells] cells released for the tree"

# Stagger step after group 0
# Group 0's latest sinks (its partition's flops) come late and group 1's
# earliest (the lockup latch at its partition's scan output) early, which
# makes this the shortest step. One more delay cell between group 0's tap
# and the rest of the line moves groups 1 to 4 later together. That widens
# only this step and shortens the wrap from group 4 to the next shift edge
# of group 0 by as much.
set block [ord::get_db_block]
set first [$block findInst {u_clocking.g_delay\[0\].u_cell.u_delay}]
if { $first eq "NULL" } {
  utl::error FLW 994 "The delay line's first cell is missing"
}
set line_input [$first findITerm A]
set tap_net [$line_input getNet]
set step_cell [odb::dbInst_create $block [$first getMaster] stagger_step_delay]
set step_net [odb::dbNet_create $block stagger_step_net]
$step_net setSigType CLOCK
$line_input disconnect
$line_input connect $step_net
[$step_cell findITerm A] connect $tap_net
[$step_cell findITerm X] connect $step_net
$step_cell setLocation {*}[$first getLocation]
$step_cell setPlacementStatus PLACED
global_connect
lappend ::delay_line_cells [$step_cell getName]
utl::info FLW 995 "Stagger: one [[$first getMaster] getName] after group 0's tap"
