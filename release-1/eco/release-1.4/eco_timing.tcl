# Timing of the final layout at one corner in one mode, changed paths apart

source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
read_one_corner $corner
read_db $build/final/$top.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_values
extract_for_timing $platform/rcx_patterns.rules

report_worst_slack -max
report_worst_slack -min
report_tns
set changed [get_nets {u_core.fb_settle_count* u_core.estimate_run}]
report_checks -path_delay min_max -through $changed -format end -group_path_count 20
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# worst slack of the whole layout and of the paths through the change
foreach delay {max min} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack_cmd $delay]
  set paths [find_timing_paths -through $changed -path_delay $delay -group_path_count 1]
  if {$paths eq ""} {
    error "eco timing: no $delay path through the change in $mode"
  }
  set path [lindex $paths 0]
  puts [format "eco timing: %s %s %s: worst %.3f ns, changed paths %.3f ns at %s" $mode $corner $kind \
    [expr {$worst * 1e9}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
