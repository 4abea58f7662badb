# ECO checks and the final database

source flow/setup.tcl

read_one_corner slow
read_db $build/eco_metal/$top.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set_false_path -to [get_ports {rfdac_data[*]}]
set rules $platform/rcx_patterns.rules

global_connect
check_placement -verbose
check_antennas -report_file $out/antenna.rpt
check_routed_wiring
check_routes $out/drc.rpt

# Save before extraction, which drops the router's patches.
save_stage

# report on extracted wires, the changed paths first
unset_path_exceptions -to [get_ports {rfdac_data[*]}]
extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns
set changed [get_nets {u_core.fb_settle_count* u_core.estimate_run}]
report_checks -path_delay min_max -through $changed -format end -group_path_count 20 > $out/settle_paths.rpt
report_checks -path_delay max -through $changed -format full_clock_expanded -fields {cap slew} > $out/settle_worst.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_paths.rpt

# worst slack of the paths through the count and the new enable
foreach delay {max min} {
  set paths [find_timing_paths -through $changed -path_delay $delay -group_path_count 1]
  if {$paths eq ""} {
    error "eco finish: no $delay path through the count"
  }
  set path [lindex $paths 0]
  puts [format "eco finish: changed paths, worst %s slack %.3f ns at %s (slow, func)" \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
