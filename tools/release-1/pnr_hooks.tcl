# Layout tool hooks

# Extract the routed wires at the loaded corner and give them to timing at
# once. Resistance comes from the LEF, whose vias have 20 ohm a cut as in
# sign-off; without it a via read 2 ohm. The extraction also prices the metal of
# pins, which on the nets between ports and pads (no routed wire, only the
# overlapping port, pad and bond pad pins) comes to 1.62 pF a pad.
# Sign-off leaves those nets bare, so read them bare over the result.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -lef_res -ext_model_file [corner_rules $rules]
  bare_port_nets
}

# Repair on the routed chip: repair, route and extract again, keeping
# only the rounds that gain. Arguments go to the repair as they are.
# The repair extracts on its own between rounds. Wrap the extraction for
# the call, so that every round sees the port nets bare.
proc repair_on_routes {rules args} {
  rename ::extract_parasitics ::extract_with_pin_metal
  proc ::extract_parasitics {args} {
    ::extract_with_pin_metal {*}$args
    bare_port_nets
  }
  try {
    repair_routed_timing -skip_layers -extract_args [list -lef_res -ext_model_file [corner_rules $rules]] {*}$args
  } finally {
    rename ::extract_parasitics {}
    rename ::extract_with_pin_metal ::extract_parasitics
  }
}

# Look for opens, dead ends and rings in the routed wires.
proc check_routed_wiring {} {
  check_wiring
}

# Count the routing rule violations left, writing them to a file.
proc check_routes {file} {
  detailed_route -check_only -output_drc $file
}
