# Hold repair on the routed chip, one mode at one corner

source flow/setup.tcl

# Only this corner is loaded, so the divided and forwarded clocks keep
# its own latency; with both corners loaded they take the slow corner's
# up to the divider and show misses that are not there.
read_one_corner $hold_corner
read_db $build/$hold_from/$top.odb
set ::clock_tree_built 1
read_sdc constraints/$hold_mode.sdc
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {$hold_mode ne "shift"} {
  set_false_path -to [get_ports {rfdac_data[*]}]
}

# repair hold on extracted wires, routing each round
set rules $platform/rcx_patterns.rules
repair_on_routes $rules -hold_margin 0.03

# Pad by hand the ends that repair left short of its margin (RSZ-0064),
# with a delay cell in front of each, and route the touched nets again.
# Macro data inputs at 0.04 ns here read 0.00 once extracted, so they
# are padded below twice the margin.
set short {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.06 -group_path_count 200 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set margin [expr {[get_property [get_cells -of_objects $pin] is_macro] ? 0.06 : 0.03}]
  if {[$path_end slack] < $margin} {
    lappend short [get_full_name $pin]
  }
}
puts "hold: [llength $short] ends left short after repair"

if {[llength $short]} {
  global_route -start_incremental
  set index 0
  set padded {}
  foreach pin $short {
    lappend padded [insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [get_pins $pin] \
      -buffer_name hold_pad_${hold_mode}_$index -net_name hold_pad_${hold_mode}_$index]
    incr index
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 0

  # Keep the delay cells from the later stages' resizing, which took them
  # for plain buffers.
  foreach inst $padded {
    set_dont_touch $inst
  }
}

# Save before extraction, which drops the router's patches.
save_stage

extract_for_timing $rules
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_paths.rpt
