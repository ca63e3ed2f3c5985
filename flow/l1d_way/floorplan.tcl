# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set band_halo 12.6

# SRAM rows
# Even bank north in R0 with its pins facing south, odd bank south in MX
# facing north. Check SRAMs sit at the outer (west) end, data SRAMs at the
# spine end, nearest the request and read-data pins.
set sram_places {
  u_even_check north west R0
  u_even_data  north east R0
  u_odd_check  south west MX
  u_odd_data   south east MX
}
set sram_h 0.0
foreach {prefix row side orient} $sram_places {
  set inst ""
  foreach candidate [$block getInsts] {
    if { [[$candidate getMaster] isBlock] && [string match "${prefix}*" [$candidate getName]] } {
      set inst $candidate
    }
  }
  if { $inst eq "" } {
    utl::error FLW 910 "No SRAM instance under $prefix"
  }
  set master [$inst getMaster]
  set w [expr { [$master getWidth] / double($dbu) }]
  set h [expr { [$master getHeight] / double($dbu) }]
  set sram_h [expr { max($sram_h, $h) }]
  set x [expr { $side eq "west" ? $core_x0 : $core_x1 - $w }]
  set y [expr { $row eq "north" ? $core_y1 - $h : $core_y0 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows in the narrow gap between a row's two SRAMs would hold no supply strap
cut_rows -row_min_width 20

# Keep-outs
# No cells in the strip in front of each row's pins, nor in the gap
# between the two SRAMs of a row, so the pins keep their escape routes.
set band_y0 [expr { $core_y0 + $sram_h }]
set band_y1 [expr { $core_y1 - $sram_h }]
set keepouts [list \
  [list $core_x0 $band_y0 $core_x1 [expr { $band_y0 + $band_halo }]] \
  [list $core_x0 [expr { $band_y1 - $band_halo }] $core_x1 $band_y1]]
foreach bank {even odd} {
  set check [$block findInst u_${bank}_check.u_macro]
  set data [$block findInst u_${bank}_data.u_macro]
  lappend keepouts [list [expr { [[$check getBBox] xMax] / double($dbu) }] \
    [expr { [[$check getBBox] yMin] / double($dbu) }] \
    [expr { [[$data getBBox] xMin] / double($dbu) }] \
    [expr { [[$check getBBox] yMax] / double($dbu) }]]
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
}

# Pins
# Everything but the outer feedthrough ends faces the spine (east). The
# syndrome flags and the clock take the middle of the band, and each group
# stacks outward from there in the order the data flows past the SRAM rows.
# Neighbouring pins alternate between Metal3 and Metal5.
set middle {rd_even_nz rd_even_ue clk rd_odd_nz rd_odd_ue rst_n}
set upper {rd_corr_data\[3[2-9]\] rd_corr_data\[[45][0-9]\] rd_corr_data\[6[0-3]\]
  rd_even_data* acc_inj_* acc_even_* ft_o2s_out*}
set lower {rd_corr_data* rd_corr_ue rd_odd_data* acc_odd_* bist_* test_mode scan_* ft_s2o_in*}

set bterm_names {}
foreach bterm [$block getBTerms] {
  lappend bterm_names [$bterm getName]
}
set bterm_names [lsort -dictionary $bterm_names]
set placed {}
foreach group {middle upper lower} {
  set names {}
  foreach pattern [set $group] {
    foreach name $bterm_names {
      if { [string match $pattern $name] && [lsearch -exact $placed $name] < 0 } {
        lappend names $name
        lappend placed $name
      }
    }
  }
  set ${group}_names $names
}

set track 0.42
set band_mid [expr { round(($band_y0 + $band_y1) / 2.0 / $track) * $track }]
set half_span [expr { ($band_y1 - $band_y0) / 2.0 - $band_halo }]
set most [expr { max([llength $upper_names], [llength $lower_names]) + [llength $middle_names] / 2 + 1 }]
set step 0.84
if { $most * $step > $half_span } {
  set step 0.42
}
if { $most * $step > $half_span } {
  utl::error FLW 911 "The band holds [expr { int($half_span / $track) }] spine pins a side, $most needed"
}

set east_slot [dict create]
set slot [expr { -[llength $middle_names] / 2 }]
foreach name $middle_names {
  dict set east_slot $name $slot
  incr slot
}
foreach name $upper_names {
  dict set east_slot $name $slot
  incr slot
}
set slot [expr { -[llength $middle_names] / 2 - 1 }]
foreach name $lower_names {
  dict set east_slot $name $slot
  incr slot -1
}

set layers {Metal3 Metal5}
set count 0
dict for {name slot} $east_slot {
  place_pin -pin_name $name -layer [lindex $layers [expr { $slot % 2 }]] \
    -location [list $die_x1 [expr { $band_mid + $slot * $step }]] -pin_size {1.0 0.3} \
    -force_to_die_boundary
  incr count
}

# Outer ends of the feedthroughs, level with their spine ends
foreach {outer spine} {ft_o2s_in ft_o2s_out ft_s2o_out ft_s2o_in} {
  foreach name $bterm_names {
    if { ![string match "${outer}*" $name] } {
      continue
    }
    set slot [dict get $east_slot [string map [list $outer $spine] $name]]
    place_pin -pin_name $name -layer [lindex $layers [expr { $slot % 2 }]] \
      -location [list 0 [expr { $band_mid + $slot * $step }]] -pin_size {1.0 0.3} \
      -force_to_die_boundary
    lappend placed $name
    incr count
  }
}

foreach name $bterm_names {
  if { [lsearch -exact $placed $name] < 0 } {
    utl::error FLW 912 "Port $name has no place in the pin plan"
  }
}
utl::info FLW 913 "Placed $count pins, [format %.2f $step] um apart on the spine edge"

# Scan flops
# The flops become scan flops here because scan_replace fails once the
# power grid is built. The chains are stitched after global placement.
scan_replace
