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
