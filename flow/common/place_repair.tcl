# Setup repair at placement
# Weak cells that the mapper left on long placed wires set the worst paths
# here, so they are sized before the placement is legalized.
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 20

# Supply pins of the buffers that repair added since the grid was built
global_connect
