# Antenna diodes at the partition inputs

# The top's wires reach these gates through the partition's pins, and the
# partition's abstract carries no antenna figures, so the top's router
# cannot see them. A diode beside each input pin protects every gate on
# its net, whatever the top's wire does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0

foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$diode getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$diode getHeight], ([$box yMin] + [$box yMax]) / 2)) }]
  set inst [odb::dbInst_create $block $diode "input_diode_[incr count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
utl::info FLW 940 "Placed $count input diodes"

detailed_placement
global_connect
