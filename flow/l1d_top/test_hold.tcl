# Hold repair of the top in capture mode, on the tree database
#
# The session is its own because the flow SDC's port delays with reference
# pins cannot be replaced within one session. The flow's own mode holds the
# clock muxes at their functional inputs, where the register port's paths
# into the core are crossings without a hold check. In test mode both ends
# hang on group G2's clock, so those paths get their hold repair here.
#
# Capture only, because in shift with the flow's three corners loaded the
# group clocks' latencies mix the corners and hold reads far worse than
# sign-off does. The register port's paths have the same cells and the same
# group clock at both ends in shift as in capture, so the buffers of
# capture serve both.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_IN)

set mode $::env(TEST_HOLD_MODE)
if { $mode ne "capture" } {
  utl::error FLW 970 "Test-mode hold repair: unknown mode $mode"
}
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(FLOW_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc test_hold_report { label } {
  utl::info FLW 971 "Test-mode hold ($::SIGNOFF_MODE), $label: worst hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
  report_tns -min
  report_checks -path_delay min -group_path_count 5 -format end
}

set block [ord::get_db_block]
proc test_hold_snapshot { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

test_hold_report "before repair"
set before [test_hold_snapshot $block]
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set repaired [test_hold_snapshot $block]

# Only the cells that the repair added or resized move
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
test_hold_report "after repair ($changed cells added or resized)"

write_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_OUT)
