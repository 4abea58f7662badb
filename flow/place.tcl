# Placement

source flow/setup.tcl

load_stage floorplan
read_sdc $sdc
set_wire_values
set block [ord::get_db_block]

set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# place once for the stitch order
set density 0.62
global_placement -density $density
source flow/scan_stitch.tcl
global_connect

# The RF DAC data are timed against the forwarded clock, whose pad delay
# counts only once clocks are propagated after the tree. Their cells are
# fixed, so leave them out of repair until then.
set_false_path -to [get_ports {rfdac_data[*]}]

# place again with timing, from the stitched places
global_placement -timing_driven -skip_initial_place -density $density

# Spare groups at release 1.2's pitch and reach, and the revision ties
# beside their reading gates, ahead of repair and legalization
set spare_pitch 280
set spare_reach 150
source flow/spares.tcl
global_connect

# repair electrical limits and timing, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
optimize_mirroring

# report the placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full > $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $out/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -unconstrained_endpoints > $out/check_setup.rpt

save_stage
source flow/place_checks.tcl
