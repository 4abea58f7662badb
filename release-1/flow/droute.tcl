# Detailed route

source flow/setup.tcl

load_stage route
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]

# The RF DAC cells are kept as they were timed; leave their ports to the
# report, as in the stages before.
set_false_path -to [get_ports {rfdac_data[*]}]

# Route again on the global grid. The last two tracks of overflow, at
# the table column's corner, are left to the detailed router: the layer
# adjustments hold back most of Metal2's real tracks there.
set_routing_values
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# Route in detail. The router cures antenna faults at the end of the
# route, with bridges first and diodes where those do not serve.
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt
check_routed_wiring

save_stage
