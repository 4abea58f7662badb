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

# Repair setup at the slow corner on extracted wires, without the repair
# of electrical limits. The only pins past their limits are the 31 output
# pads' outside pins into the board's 8 pF, which no cell can mend, and a
# second round that chased them stopped the router with an internal error.
set rules $platform/rcx_patterns.rules
repair_on_routes $rules -rounds 2 -skip_hold -skip_design
check_routed_wiring

# Save before extraction, which drops the router's patches.
save_stage

# report on extracted wires, the RF DAC ports included
unset_path_exceptions -to [get_ports {rfdac_data[*]}]
extract_for_timing $rules
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/setup_paths.rpt
