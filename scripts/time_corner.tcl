# Timing of a saved stage at one corner

source flow/setup.tcl

set corner $::env(CORNER)
array set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $views($corner) cells pads memories
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}
read_db $build/$::env(TIMED_STAGE)/$top.odb
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_values
estimate_parasitics -placement

puts "time corner: $::env(TIMED_STAGE) at $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min_max -to [get_ports {rfdac_data[*]}] -format end -group_path_count 14
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
