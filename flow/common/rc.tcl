# Wire parasitics of the flow's estimates, per corner

# Sign-off extracts the routed layout with the kit's rules and scales its
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. Global
# routing's estimates with the platform's values also miss the detours of
# detailed routing, so the slow corner takes 1.30 of the platform's
# capacitance and 1.10 of its resistance. The fast corner keeps 0.88,
# since more capacitance there would only hide hold misses. The typical
# corner keeps the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives TopMetal1 no values, so the estimates would count its
# wires as free. It takes them from the technology LEF (sheet resistance,
# area and edge capacitance at the default width).
set rc_scales {slow {1.30 1.10} fast {0.88 1.00}}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 } {
    continue
  }
  set name [$layer getName]
  foreach corner_name [sta::scenes] {
    if { ![dict exists $rc_scales $corner_name] } {
      continue
    }
    set corner [sta::find_scene $corner_name]
    # ohm/m and F/m from the estimator, kohm/um and pF/um to set_layer_rc
    set resistance [expr { [est::layer_resistance $layer $corner] * 1e-9 }]
    set capacitance [expr { [est::layer_capacitance $layer $corner] * 1e6 }]
    if { $resistance == 0.0 && $capacitance == 0.0 } {
      set width [expr { [$layer getWidth] / double([$tech getDbUnitsPerMicron]) }]
      set resistance [expr { [$layer getResistance] / $width * 1e-3 }]
      set capacitance [expr { [$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance] }]
    }
    lassign [dict get $rc_scales $corner_name] capacitance_scale resistance_scale
    set_layer_rc -corner $corner_name -layer $name \
      -resistance [expr { $resistance * $resistance_scale }] \
      -capacitance [expr { $capacitance * $capacitance_scale }]
  }
}

# Placement estimates, with the same scales
foreach corner_name [sta::scenes] {
  if { ![dict exists $rc_scales $corner_name] } {
    continue
  }
  set corner [sta::find_scene $corner_name]
  lassign [dict get $rc_scales $corner_name] capacitance_scale resistance_scale
  set_wire_rc -signal -corner $corner_name \
    -resistance [expr { [est::wire_signal_resistance $corner] * 1e-9 * $resistance_scale }] \
    -capacitance [expr { [est::wire_signal_capacitance $corner] * 1e6 * $capacitance_scale }]
  set_wire_rc -clock -corner $corner_name \
    -resistance [expr { [est::wire_clk_resistance $corner] * 1e-9 * $resistance_scale }] \
    -capacitance [expr { [est::wire_clk_capacitance $corner] * 1e6 * $capacitance_scale }]
}
