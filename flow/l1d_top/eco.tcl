# Timing ECO on the routed top
#
# Run by 'make eco-top' in the flow variant "eco", on a copy of the base
# variant's routed database (5_route.odb and 5_route.sdc, before metal
# fill). It reads the parasitics that sign-off extracted from the final
# layout, one file a corner, when they exist (ECO_SPEF_SLOW, ECO_SPEF_FAST),
# and the flow's own extraction of the routed database otherwise. Then, in
# one mode of the flow SDC (ECO_MODE), it repairs setup and hold,
# legalizes only the cells that the repair added or resized, takes the
# wires off every net whose pins changed or moved, routes those nets again
# globally and in detail, and places the filler cells again. The result is
# the variant's 5_route.odb, from which the flow's finishing steps write the
# final database, netlist, parasitics and GDS.

# The flow SDC is read once, in the ECO's mode: its port delays with
# reference pins cannot be replaced later in the same session, so a second
# mode needs a round of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_0_eco_in.odb
set mode [expr { [info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func" }]
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(FLOW_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc eco_read_parasitics { } {
  set files {}
  foreach corner {slow fast} {
    set var "ECO_SPEF_[string toupper $corner]"
    if { [info exists ::env($var)] && [file exists $::env($var)] } {
      lappend files $corner $::env($var)
    }
  }
  if { [llength $files] == 4 } {
    foreach {corner file} $files {
      log_cmd read_spef -corner $corner $file
    }
    utl::info FLW 980 "Parasitics from sign-off's extraction: [dict values $files]"
  } else {
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    utl::info FLW 981 "Parasitics from the flow's extraction of the routed database"
  }
}

proc eco_report { label } {
  utl::info FLW 982 [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" \
    $label [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }] \
    [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
}

# Cell places and masters before the repair
proc eco_snapshot { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

eco_read_parasitics

# Fillers out, so that new and resized cells find room
remove_fillers

set before [eco_snapshot]

global_route -start_incremental

# Buffers are not removed: a removed buffer joins two routed nets, whose
# wires would then no longer meet.
eco_report "mode $mode before the ECO"
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal \
  -allow_setup_violations
eco_report "mode $mode after repair, before routing"

# Only new and resized cells move: the others are locked while the
# legalizer runs
set repaired [eco_snapshot]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [dict get $before $name] eq [dict get $repaired $name] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires
set after [eco_snapshot]
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name cell} $before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 983 "ECO: $changed cells added, resized or moved, $removed removed,\
  [dict size $touched] nets to route again"
if { $changed == 0 && $removed == 0 } {
  utl::info FLW 984 "ECO: the repair changed nothing"
}

# A dry run stops here, to judge the repair before routing
if { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) } {
  utl::info FLW 986 "ECO: dry run, stopped before routing"
  exit
}

global_route -end_incremental -allow_congestion
global_connect

# Detailed routing of the changed nets, with the flow's settings
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_END_ITERATION) -drc_report_iter_step 5]
log_cmd detailed_route {*}$drt_args

# Antennas on the routed wires, each round routed again
set antenna_rounds 0
while { $antenna_rounds < $::env(ECO_ANTENNA_ITERATIONS) && [check_antennas] } {
  incr antenna_rounds
  if { ![repair_antennas] } {
    break
  }
  log_cmd detailed_route {*}$drt_args
}

# Filler cells again
log_cmd filler_placement $::env(FILL_CELLS)
global_connect

if { ![design_is_routed] } {
  utl::error FLW 985 "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Timing after the ECO with the flow's extraction
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report "mode $mode after the ECO (flow extraction)"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_0_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
