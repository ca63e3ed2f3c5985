# Antenna diodes on the global routes, then repair on the new routes

# Port nets held from timing repair are released first, since their gates
# need diodes as much as any.
set block [ord::get_db_block]
set released 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr released
  }
}
utl::info FLW 972 "$released port nets released for antenna repair"

# The flow's repair_antennas at this point reroutes incrementally and does
# not finish over the remaining overflows, and after detailed routing each
# of its rounds routes the whole top again. So the diodes go in here, each
# beside an input pin of a net over the ratio on the global routes, the
# cells are legalized, and the whole top is routed globally again.
set report $::env(REPORTS_DIR)/grt_antennas_before.log
check_antennas -report_file $report
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set count 0
set nets 0
set chan [open $report r]
while { [gets $chan line] >= 0 } {
  if { [regexp {^Net: (.*)$} $line -> name] } {
    set net [$block findNet $name]
    incr nets
    continue
  }
  if { ![regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> pin] } {
    continue
  }
  set iterm [$block findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 997 "Antenna report names pin $pin, which the database lacks"
  }
  if { ![$iterm isInputSignal] } {
    continue
  }
  set box [$iterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$diode getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$diode getHeight], ([$box yMin] + [$box yMax]) / 2)) }]
  set inst [odb::dbInst_create $block $diode "route_diode_[incr count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
}
close $chan
utl::info FLW 998 "$count diodes at input pins of $nets nets over the antenna ratio on the global routes"
global_connect
detailed_placement
check_placement -verbose

# Global route of the whole top with the diodes, which gives the guides
# for detailed routing
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the new routes
# The new route gives nets other paths than the flow's repair saw, so the
# repair runs again on the routes that detailed routing follows. The port
# nets are held again, as for the flow's repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
    $net setDoNotTouch 1
  }
}
# The diodes left their nets marked for new estimates, which neither the
# new route nor its estimate clears, and the repair stops on them
# (EST-0104). An estimate from placement clears the marks.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reroute_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reroute_repair_timing.rpt
check_placement -verbose
# Released again for the antenna round after detailed routing
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
    $net setDoNotTouch 0
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
