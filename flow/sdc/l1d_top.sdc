# Top l1d_top, every mode

# SIGNOFF_MODE names the mode (func, shift, capture or mbist). The flow's own runs set none and get the
# functional clocks with test_mode and scan_en left free, so that repair also sees the scan paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "l1d_top.sdc: unknown mode $mode"
}

# Core clock
set period [expr {$mode eq "shift" ? 40.0 : 8.47}]
create_clock -name clk -period $period [get_ports clk]

# Register port clock
# reg_clk runs in functional and BIST mode only. In test mode the register port is clocked from the
# top's group clock instead.
set register_clock_runs [expr {$mode in {flow func mbist}}]
if {$register_clock_runs} {
  create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
}

# Test mode
# Each mode holds test_mode and scan_en at the values the tester applies in it.
if {$mode ne "flow"} {
  set test_mode_value [expr {$mode in {shift capture}}]
  set scan_en_value [expr {$mode eq "shift"}]
  set_case_analysis $test_mode_value [get_ports test_mode]
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Clock muxes in the flow
# With scan_en and test_mode free, every group clock would carry both clk and its delay-line tap, and the
# tree and repair would balance against the stagger. The flow holds the muxes at their functional inputs.
if {$mode eq "flow"} {
  set clock_muxes [get_cells {*g_group*.u_mux.u_mux *u_reg_clk_mux.u_mux}]
  set_case_analysis 0 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == S"]
}

# Shift group clocks
# In shift each group takes its clock from a tap of the delay line through its own clock mux. Group G0's tap
# is the line's input, behind the shift gate and no delay cell, so G0 is clk itself; groups G1 to G4 are
# generated clocks clk_g1 to clk_g4 on their muxes' outputs, which clk does not pass. They are created once
# the tree is built, because the tree builder stops on a mux that carries generated clocks.
set group_clocks [expr {$mode eq "shift" && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$group_clocks} {
  foreach cell [get_cells *g_group*.u_mux.u_mux] {
    regexp {g_group\\?\[([0-9])\\?\]} [get_full_name $cell] -> group
    if {$group == 0} continue
    create_generated_clock -name clk_g$group -source [get_ports clk] -combinational [get_pins -of_objects $cell -filter "direction == output"]
  }
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The top's own registers, the register port's among them, sit in group G2 in shift.
set core_clock [expr {$group_clocks ? "clk_g2" : "clk"}]
set register_port_clock [expr {$register_clock_runs ? "reg_clk" : $core_clock}]
set register_port_period [expr {$register_clock_runs ? 40.0 : $period}]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]
set register_port [at_mean_arrival $register_port_clock]

# Load/store port, west
set ls_inputs [get_ports ls_* -filter "direction == input"]
set ls_outputs [get_ports ls_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.45 * $period}] $ls_inputs
set_input_delay {*}$core -min 0.0 $ls_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] $ls_outputs
set_output_delay {*}$core -min 0.0 $ls_outputs

# Bus interface link, south
set bus_inputs [get_ports bus_* -filter "direction == input"]
set bus_outputs [get_ports bus_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.50 * $period}] $bus_inputs
set_input_delay {*}$core -min 0.0 $bus_inputs
set_output_delay {*}$core -max [expr {0.50 * $period}] $bus_outputs
set_output_delay {*}$core -min 0.0 $bus_outputs

# Instruction cache fill bus, south to north
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports icf_in_bus*]
set_input_delay {*}$core -min 0.0 [get_ports icf_in_bus*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports icf_out_bus*]
set_output_delay {*}$core -min 0.0 [get_ports icf_out_bus*]

# Register port, east
set rp_inputs [get_ports rp_* -filter "direction == input"]
set rp_outputs [get_ports rp_* -filter "direction == output"]
set_input_delay {*}$register_port -max [expr {0.40 * $register_port_period}] $rp_inputs
set_input_delay {*}$register_port -min 0.0 $rp_inputs
set_output_delay {*}$register_port -max [expr {0.40 * $register_port_period}] $rp_outputs
set_output_delay {*}$register_port -min 0.0 $rp_outputs

# Test and scan
# test_mode and scan_en come from the chip's test controller, registered next to the block, and the tester
# changes them only with the clocks stopped or low, so they take 20% of the period, not half.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max [expr {0.20 * $period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# Every scan_in is first sampled by a G0 flop and every scan_out is driven by one (u_scan_ports), so in
# every mode both are timed against clk, counted from its mean arrival at those flops like every other
# budget. In shift, clk reaches group G0 alone.
set scan_clock [expr {$group_clocks ? [at_mean_arrival clk] : $core}]
set_input_delay {*}$scan_clock -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# Resets
# Both resets are asserted at any time and released through synchronizers, or straight from the pins in
# test mode, so they are bounded to one core period rather than timed against a clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 8.47 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Register port crossings
# The request and answer levels cross through two-flop synchronizers, and the payload and read data are
# held while the synchronized level qualifies them. The bound keeps their skew within one core period.
if {$register_clock_runs} {
  set_max_delay 8.47 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_max_delay 8.47 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}

# Functional paths between shift groups
# A functional path into a later group ends at a flip-flop's D pin, which scan_en deselects, or at a later
# partition's request and BIST pins, whose SRAMs are disabled, so its hold check is cut. Scan paths between
# groups end at scan inputs and lockup latches, and keep theirs. The entry and middle flops of u_scan_ports
# take scan_in and the G0 lockup latches at their D pins, so their hold stays timed.
if {$group_clocks} {
  set data_pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == D"] {
    if {![string match {u_scan_ports.*} [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  set_false_path -hold -from [get_clocks {clk clk_g1}] -to $data_pins
  set later_requests {}
  foreach way {u_way2 u_way3} {
    foreach port {acc_* bist_men bist_wen bist_ren bist_addr* bist_data bist_compare bist_expect bist_clear} {
      lappend later_requests $way/$port
    }
  }
  set_false_path -hold -from [get_clocks clk_g2] -to [get_pins $later_requests]
  # Timed flat, with the partitions' netlists linked, those paths end inside u_way2 and u_way3 at
  # flip-flops' D pins (the BIST collars' fail flags, for one), which scan_en deselects just the same.
  # At the top alone the partitions are macros and this list is empty.
  set later_data_pins {}
  foreach pin $data_pins {
    if {[string match {u_way[23]/*} [get_full_name $pin]]} {
      lappend later_data_pins $pin
    }
  }
  if {[llength $later_data_pins] > 0} {
    set_false_path -hold -from [get_clocks clk_g2] -to $later_data_pins
  }
}
