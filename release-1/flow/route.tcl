# Global route

source flow/setup.tcl

load_stage cts both
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]

set_routing_values
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_paths.rpt

save_stage
