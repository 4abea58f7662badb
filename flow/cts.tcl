# Clock tree

source flow/setup.tcl

load_stage place both
read_sdc $sdc
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# The RF DAC registers and the forwarded clock's buffer hang on one leaf of
# their own, so that the data and rfdac_clk leave the same edge. Give the
# leaf its buffer in the east strip and build no tree below it.
set root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set leaf_net [odb::dbNet_create $block rfdac_clock_leaf]
set leaf_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] u_rfdac_clock_leaf]
[$leaf_buffer findITerm A] connect $root
[$leaf_buffer findITerm X] connect $leaf_net
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  set pin [expr {[string match *u_rfdac_clk_buffer [$inst getName]] ? "A" : "CLK"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne $root} continue
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $leaf_net
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  lappend leaf_sinks [$inst getName]
}
if {[llength $leaf_sinks] != 15} {
  error "cts: the RF DAC leaf has [llength $leaf_sinks] sinks, not 14 registers and the clock buffer"
}
$leaf_buffer setLocation [expr {$sum_x / 15}] [expr {$sum_y / 15}]
$leaf_buffer setPlacementStatus PLACED
foreach region [$block getRegions] {
  if {[$region getName] eq "rfdac_strip"} {
    [lindex [$region getGroups] 0] addInst $leaf_buffer
  }
}
$leaf_buffer setDoNotTouch 1
set_dont_touch rfdac_clock_leaf
detailed_placement

# Clock cells drive at most 8 pins, the kit's fanout limit.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15 -apply_ndr none

# the leaf must still hold its 15 sinks alone
set sinks [llength [$leaf_net getITerms]]
if {$sinks != 16} {
  error "cts: the RF DAC leaf net has [expr {$sinks - 1}] loads after the tree, not 15"
}

# time behind the tree: port budgets now follow its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The RF DAC cells are kept; leave their ports out of repair and judge
# them in the report below.
set_false_path -to [get_ports {rfdac_data[*]}]

# Repair setup, then hold with margin for the SRAM inputs. One round of
# hold repair was seen to leave a few ends short (RSZ-0064), so a second
# round follows the legalization.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# report the tree and timing, the RF DAC ports included
unset_path_exceptions -to [get_ports {rfdac_data[*]}]
estimate_parasitics -placement
report_checks -path_delay min_max -to [get_ports {rfdac_data[*]}] -format end -group_path_count 4 > $out/rfdac.rpt
report_clock_skew > $out/skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full > $out/hold_paths.rpt

save_stage
