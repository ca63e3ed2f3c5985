# Global-route capacity, which the databases keep from the floorplan
source $::env(FASTROUTE_TCL)
source [file join [file dirname $::env(FASTROUTE_TCL)] routing_regions.tcl]
source [file join [file dirname $::env(FASTROUTE_TCL)] margins.tcl]

# The south tag channel cleared again of cells with no net to the outer
# SRAM, and its free sites held by fillers (channel_cells.tcl)
set ::l1d_channel_fill 1
source [file join [file dirname $::env(FASTROUTE_TCL)] channel_cells.tcl]
set ::l1d_channel_fill 0
check_placement

# Feedthrough ports without port buffers of the top's own
source [file join [file dirname $::env(FASTROUTE_TCL)] ports.tcl]

# Port nets held from repair at global routing
# The south strips keep rows only along the core's edge, and the register
# port's clock, reset and tied read bits reach the east edge along the
# partition channel, which has rows only in the spine, so a repair buffer
# on a port net would find no row near its wire. The port nets keep their
# placed port buffers and loads.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 969 "$held port nets held from repair"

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

# Clock nets without non-default rules
# With overflows left, the router takes the tree's non-default rules off
# one clock net at a time and routes again after each, which takes far too
# long with some 700 clock nets. The tree's nets take the default width
# and spacing from the start.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 966 "$ndr_nets nets routed without a non-default rule"

# Incremental routes with congestion
# The global-route stage's later incremental routes take none of the
# stage's arguments, so the few overflows that the main route leaves would
# stop the stage there, and each of those routes and the antenna repair
# after them would run 50 rounds of rip-up over the whole design. Every
# call takes -allow_congestion, and a call that names no rounds takes two.
if { [info commands ::grt_global_route] eq "" } {
  rename ::global_route ::grt_global_route
  proc ::global_route { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    if { "-congestion_iterations" ni $args } {
      lappend args -congestion_iterations 2
    }
    uplevel 1 [list ::grt_global_route {*}$args]
  }
}

# Legalization after repair at global routing
# Repair at global routing puts wire buffers on nets that global routing
# sends round the partitions, far from any row within the legalizer's
# default reach (DPL-0036). A buffer may move across a partition's width to
# the spine.
if { [info commands ::dpl_detailed_placement] eq "" } {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement { args } {
    if { "-max_displacement" ni $args } {
      lappend args -max_displacement {1100 400}
    }
    uplevel 1 [list ::dpl_detailed_placement {*}$args]
  }
}
