# Fill cells and the final database, slow corner

source flow/setup.tcl

read_one_corner slow
read_db $build/eco_setup/$top.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_false_path -to [get_ports {rfdac_data[*]}]

set rules $platform/rcx_patterns.rules

# Fill the rows with the kit's filler cells, widest first: the wide ones
# carry the most Activ and GatPoly fill. Decap cells break the kit's
# Metal1 spacing rule (M1.b) beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $out/antenna.rpt
check_routed_wiring
check_routes $out/drc.rpt

# Save before extraction, which drops the router's patches.
save_stage

# report on extracted wires, the RF DAC ports included
unset_path_exceptions -to [get_ports {rfdac_data[*]}]
extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min_max -to [get_ports {rfdac_data[*]}] -format end -group_path_count 14 > $out/rfdac.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_paths.rpt
