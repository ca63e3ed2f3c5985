# Antenna diodes at the SRAMs' address pins, after detailed routing
# (POST_DETAIL_ROUTE_TCL)
#
# The stricter copy of the kit's deck counts only a diode that the net
# itself reaches, and it finds the SRAMs' address inputs over the ratio at
# gates inside the macro. The four SRAMs share one address input design,
# and each address net runs from the partition's logic to the macro's
# bottom edge, so each A_ADDR pin of each SRAM gets a diode beside it.
#
# The diodes go in after detailed routing, as an ECO, because placed
# earlier they change the flow's routing and repair and can lengthen the
# slow clock-to-rd_odd_nz arc, which the top's flag paths cannot spare.
# Every other cell stays where it is, and only the address nets lose their
# wires and are routed again incrementally.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
if { $diode eq "NULL" } {
  utl::error FLW 943 "No diode cell sg13g2_antennanp"
}

global_route -start_incremental

set nets {}
set pairs {}
set count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match {A_ADDR*} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { max([$core xMin], min([$core xMax] - [$diode getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
    # outside the macro's edge that holds the pin
    set mbox [$inst getBBox]
    if { [$box yMin] - [$mbox yMin] < [$mbox yMax] - [$box yMax] } {
      set y [expr { [$mbox yMin] - [$diode getHeight] }]
    } else {
      set y [$mbox yMax]
    }
    set y [expr { max([$core yMin], min([$core yMax] - [$diode getHeight], $y)) }]
    set dinst [odb::dbInst_create $block $diode "sram_diode_[incr count]"]
    $dinst setLocation $x $y
    $dinst setPlacementStatus PLACED
    [$dinst findITerm A] connect $net
    lappend nets $net
    lappend pairs $dinst $iterm
  }
}
if { $count == 0 } {
  utl::error FLW 942 "No SRAM address pin found for the antenna diodes"
}

# Only the diodes move: every other cell is locked while the legalizer runs
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match sram_diode_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set far 0
foreach {dinst iterm} $pairs {
  set pbox [$iterm getBBox]
  set ibox [$dinst getBBox]
  set d [expr { (abs(([$pbox xMin] + [$pbox xMax]) / 2 - ([$ibox xMin] + [$ibox xMax]) / 2)
                 + abs(([$pbox yMin] + [$pbox yMax]) / 2 - ([$ibox yMin] + [$ibox yMax]) / 2)) / double($dbu) }]
  set far [expr { max($far, $d) }]
}

foreach net [lsort -unique $nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
utl::info FLW 941 [format "Placed %d SRAM address diodes, each at most %.1f um from its SRAM pin; %d nets to route again" \
  $count $far [llength [lsort -unique $nets]]]

detailed_route {*}$::all_args
