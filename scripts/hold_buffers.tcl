# Hold-repair buffers against the standard cell area of one level
#
#   HOLD_ODB=build/l1d_way/final.odb openroad -no_init -exit scripts/hold_buffers.tcl

set limit_pct 10.0

if { ![info exists ::env(HOLD_ODB)] } {
  puts "FAIL hold buffers: HOLD_ODB names no database"
  exit 1
}
set odb_file $::env(HOLD_ODB)
if { ![file readable $odb_file] } {
  puts "FAIL hold buffers: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell classes
# OpenROAD's hold repair names every buffer it inserts holdN, in the
# driver's module, and keeps the name when it later resizes the buffer.
# They are found by that name, because the top's stagger delay line is
# built of the same delay cells that hold repair uses.
# Fillers and decaps are CORE SPACER in the kit's LEF.
set excluded_types {CORE_SPACER fillers CORE_WELLTAP taps CORE_ANTENNACELL {antenna diodes}}
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    dict incr excluded macros
    continue
  }
  if { [dict exists $excluded_types $type] } {
    dict incr excluded [dict get $excluded_types $type]
    continue
  }
  if { [string match ENDCAP* $type] } {
    dict incr excluded {end caps}
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters [$master getName]
  }
}

if { $cells == 0 } {
  puts "FAIL hold buffers: no standard cells in [$block getName]"
  exit 1
}
set ratio_pct [expr { 100.0 * $hold_area / $cell_area }]

# Report
puts [format "%-28s %8s %12s" [$block getName] cells "area um2"]
puts [format "%-28s %8d %12.1f" "standard cells" $cells $cell_area]
puts [format "%-28s %8d %12.1f" "hold buffers" $hold_cells $hold_area]
foreach name [lsort [dict keys $hold_masters]] {
  set count [dict get $hold_masters $name]
  set master [[ord::get_db] findMaster $name]
  set area [expr { $count * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  puts [format "  %-26s %8d %12.1f" $name $count $area]
}
set left_out {}
dict for {kind count} $excluded {
  lappend left_out "$count $kind"
}
if { [llength $left_out] > 0 } {
  puts "left out: [join $left_out {, }]"
}
if { $hold_cells == 0 } {
  puts "no holdN instances: hold repair has not run on this database, or found nothing to repair"
}

set verdict [expr { $ratio_pct < $limit_pct ? "PASS" : "FAIL" }]
puts [format "%s hold buffers %.2f%% of standard cell area in %s, %d of %d cells (limit under %.0f%%)" \
  $verdict $ratio_pct [$block getName] $hold_cells $cells $limit_pct]
if { $verdict ne "PASS" } {
  exit 1
}
