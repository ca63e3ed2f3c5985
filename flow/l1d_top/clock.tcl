# Delay line held again
set block [ord::get_db_block]
foreach name $::delay_line_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Register port test clock
# In test mode the register port's flops belong to group 2, through a
# second clock mux behind the group's own. The tree builder hangs that mux
# on a leaf of the group's tree, so its flops came 1 ns after the group's
# others at the fast corner, which the stagger cannot afford. The mux takes
# the group clock at the root of its tree instead.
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

# Timing repair once the clock tree is built

# The stock repair after the tree runs against the SDC as it was read
# before the tree, which times port budgets from ideal clocks. The SDC is
# read again with the tree built, so that its budgets follow the tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
