# Shared tie cells

# Every flop has a reset pin, so each flop without a reset gets a tie cell
# of its own from synthesis. Flops within one 40 um square share a tie
# cell, up to the library's fanout of eight, to free the sites and the
# Metal2 pin accesses that the extra cells take.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr { round(40.0 * $dbu) }]
set max_loads 8
set keepers [dict create]
set ties 0
set removed 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_tiehi" } {
    continue
  }
  incr ties
  set net [[$inst findITerm L_HI] getNet]
  if { $net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  set key "[expr { $x / $square }] [expr { $y / $square }]"
  if { [dict exists $keepers $key] } {
    lassign [dict get $keepers $key] keeper_net count
    if { $count + [llength $loads] <= $max_loads } {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict set keepers $key [list $keeper_net [expr { $count + [llength $loads] }]]
      incr removed
      continue
    }
  }
  dict set keepers $key [list $net [llength $loads]]
}
if { $ties > 0 && $removed == 0 } {
  utl::error FLW 967 "No tie cell shared among $ties"
}
utl::info FLW 968 "$removed of $ties tie cells merged into neighbours"
