# Scan chain faults written into a copy of a database, to see the chain checks fail
#
#   FAULT=cut FAULT_ODB=in.odb FAULT_OUT=out.odb openroad -no_init -exit tests/cases/scan_faults.tcl

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Flops of a chain in order, following SCD through buffers
proc chain_flops { net } {
  set flops {}
  while { $net ne "NULL" } {
    set next ""
    set pending [list $net]
    while { [llength $pending] && $next eq "" } {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_sdf* $master] && $pin eq "SCD" } {
          set next $inst
        } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A" } {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    if { $next eq "" || [lsearch -exact $flops $next] >= 0 } {
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc scan_start { name } {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Partition faults
if { $fault eq "swap" } {
  # Two flops trade scan inputs, which cuts five flops out into a loop
  set flops [chain_flops [scan_start {scan_in[0]}]]
  set first [lindex $flops 40]
  set second [lindex $flops 45]
  set first_net [[$first findITerm SCD] getNet]
  set second_net [[$second findITerm SCD] getNet]
  reconnect [$first findITerm SCD] $second_net
  reconnect [$second findITerm SCD] $first_net
} elseif { $fault eq "cut" } {
  set flops [chain_flops [scan_start {scan_in[1]}]]
  [[lindex $flops 60] findITerm SCD] disconnect
} elseif { $fault eq "enable" } {
  set flops [chain_flops [scan_start {scan_in[0]}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
  set net [odb::dbNet_create $block fault_enable]
  [$tie findITerm L_LO] connect $net
  reconnect [[lindex $flops 10] findITerm SCE] $net

# Top faults
} elseif { $fault eq "no_latch" } {
  # The lockup latch behind an early partition is bypassed
  set latch [$block findInst scan_lockup_4]
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $latch } {
      reconnect $iterm $input
    }
  }
  odb::dbInst_destroy $latch
} elseif { $fault eq "latch_clock" } {
  # The lockup latch behind u_way0 is clocked by the capturing group
  set latch [$block findInst scan_lockup_4]
  set mux [$block findInst {u_clocking.g_group\[2\].u_mux.u_mux}]
  reconnect [$latch findITerm GATE_N] [[$mux findITerm X] getNet]
} elseif { $fault eq "sync_end" } {
  # A synchronizer's first stage is moved to the end of chain 8
  set first ""
  foreach i {0 1 2 3 4 5 6 7 9} {
    foreach inst [chain_flops [scan_start "scan_in\[$i\]"]] {
      if { $first eq "" && [string match *stage1* [$inst getName]] } {
        set first $inst
      }
    }
  }
  set before [[$first findITerm SCD] getNet]
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      set second [$iterm getInst]
    }
  }
  reconnect [$second findITerm SCD] $before
  set buffer [$block findInst scan_out_buffer_8]
  set last [[$buffer findITerm A] getNet]
  reconnect [$first findITerm SCD] $last
  reconnect [$buffer findITerm A] [[$first findITerm Q] getNet]
} elseif { $fault eq "balance" } {
  # Ten flops move from chain 9 to chain 8
  set donor [chain_flops [scan_start {scan_in[9]}]]
  set taker [chain_flops [scan_start {scan_in[8]}]]
  set first [lindex $donor 100]
  set last [lindex $donor 109]
  set after [lindex $donor 110]
  reconnect [$after findITerm SCD] [[$first findITerm SCD] getNet]
  set host [lindex $taker 100]
  set follower [lindex $taker 101]
  reconnect [$follower findITerm SCD] [[$last findITerm Q] getNet]
  reconnect [$first findITerm SCD] [[$host findITerm Q] getNet]
} else {
  error "unknown fault $fault"
}

write_db $::env(FAULT_OUT)
