# Setup repair on the routed chip, slow corner

source flow/setup.tcl

read_one_corner slow
read_db $build/eco_shift_slow/$top.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_false_path -to [get_ports {rfdac_data[*]}]

# Repair setup at the slow corner on extracted wires, one round only: a
# second round, which changes a few cells at a time, was seen to stop the
# router with an internal error.
set rules $platform/rcx_patterns.rules
repair_on_routes $rules -rounds 1 -skip_hold
check_routed_wiring

save_stage
