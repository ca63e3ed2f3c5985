# Scan chains, stitched once the flops have places

# The RTL ties the scan outputs low. The ties go first, or they stay behind
# on nets of the ports' names and fight the last flop of each chain in the
# written netlist.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

# Two chains between the partition's own scan ports, in placement order.
# The partition has one clock, so no chain needs a lockup latch here.
set_dft_config -max_chains 2 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# Feedthrough buffers
# A feedthrough is a pure wire, which port buffering leaves alone, so each
# gets a buffer of its own between its two pins, midway along its run.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set feedthroughs 0
foreach bterm [$block getBTerms] {
  if { ![string match ft_*_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set source ""
  foreach other [$net getBTerms] {
    if { [$other getIoType] eq "INPUT" } {
      set source $other
    }
  }
  if { $source eq "" } {
    continue
  }
  $bterm disconnect
  set out_net [odb::dbNet_create $block "[$bterm getName]_buffered"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "feedthrough_[incr feedthroughs]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  set in_box [$source getBBox]
  set out_box [$bterm getBBox]
  $buffer setLocation [expr { ([$in_box xMin] + [$out_box xMin]) / 2 }] [expr { ([$in_box yMin] + [$out_box yMin]) / 2 }]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 914 "Buffered $feedthroughs feedthroughs"
global_connect
