# Layout tool hooks

# Extract the routed wires and give them to timing at once.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair on the routed chip: repair, route and extract again, keeping
# only the rounds that gain. Arguments go to the repair as they are.
proc repair_on_routes {rules args} {
  repair_routed_timing -skip_layers -extract_args [list -ext_model_file $rules] {*}$args
}

# Look for opens, dead ends and rings in the routed wires.
proc check_routed_wiring {} {
  check_wiring
}

# Count the routing rule violations left, writing them to a file.
proc check_routes {file} {
  detailed_route -check_only -output_drc $file
}
