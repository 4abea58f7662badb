# Timing of a saved stage at one corner and in one mode

source flow/setup.tcl

set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set timed $::env(TIMED_STAGE)
read_one_corner $corner
read_db $build/$timed/$top.odb
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc constraints/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_values

# extract routed stages, estimate the others
if {$timed in {droute eco_skew eco eco_shift_fast eco_shift_slow eco_setup final}} {
  extract_for_timing $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

puts "time corner: $timed at $corner in $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
if {$mode ne "shift"} {
  report_checks -path_delay min_max -to [get_ports {rfdac_data[*]}] -format end -group_path_count 14
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full -fields {cap slew}
