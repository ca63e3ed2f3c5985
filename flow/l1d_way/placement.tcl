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
