# Global-route capacity, which the databases keep from the floorplan
source $::env(FASTROUTE_TCL)

# Feedthrough ports without port buffers of the top's own
source [file join [file dirname $::env(FASTROUTE_TCL)] ports.tcl]

# Antenna diodes where the partitions drive the top's gates

# A partition's abstract has no antenna figures, and its drivers join the
# top's wires only on the partition's pin layer. A diode beside each gate
# that a partition output drives protects it while the lower layers of the
# top's wire are etched.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "l1d_way" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if { ![$load isInputSignal] || [[$gate getMaster] isBlock] } {
        continue
      }
      set box [$gate getBBox]
      set cell [odb::dbInst_create $block $diode "partition_diode_[incr count]"]
      $cell setLocation [$box xMax] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
utl::info FLW 941 "Placed $count diodes at gates driven by the partitions"

# The gates sit in dense rows beside the partitions, so a diode may have
# to move further than the legalizer's default to find a free site.
detailed_placement -max_displacement {400 100}
global_connect
