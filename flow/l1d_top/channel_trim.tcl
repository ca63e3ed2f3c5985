# TopMetal2 supply shapes in the partition channel
#
# The grid generator lays one more VSS strap on TopMetal2 in the channel
# between the partition rows, 4.66 um from the regular VDD strap beside it,
# where TM2.bR wants 5 um. Nothing in the channel needs it, because its
# rows keep only their spine part and every partition joins the regular
# straps. The strap's shapes, its vias and the port pins that the grid made
# of it (-pins TopMetal2) all go, since a pin left behind would stand alone
# as a piece of VSS with no metal under it. pdn_trim.tcl runs this after
# the grid is built, and eco.tcl on routed databases that still hold the
# pins.
proc l1d_trim_channel_tm2 { } {
  set block [ord::get_db_block]
  set channel_y0 [[[$block findInst u_way1] getBBox] yMax]
  set channel_y1 [[[$block findInst u_way0] getBBox] yMin]
  set in_channel [list { box y0 y1 } {
    expr { [$box yMin] >= $y0 && [$box yMax] <= $y1 }
  }]
  set shapes 0
  set pins 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![apply $in_channel $box $channel_y0 $channel_y1] } {
          continue
        }
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          if { [[$via getTopLayer] getName] ne "TopMetal2" } {
            continue
          }
        } elseif { [[$box getTechLayer] getName] ne "TopMetal2" } {
          continue
        }
        odb::dbSBox_destroy $box
        incr shapes
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "TopMetal2" && [apply $in_channel $box $channel_y0 $channel_y1] } {
          odb::dbBox_destroy $box
          incr pins
        }
      }
    }
  }
  utl::info FLW 946 "Removed $shapes TopMetal2 shapes and $pins supply pin shapes in the partition channel"
  return [expr { $shapes + $pins }]
}
