# Scan chains, stitched once the flops have places

# Two chains between the partition's own scan ports, in placement order.
# The partition has one clock, so no chain needs a lockup latch here.
set_dft_config -max_chains 2 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
