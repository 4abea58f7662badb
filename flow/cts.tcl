# Clock tree

source flow/setup.tcl

load_stage place both
read_sdc $sdc
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# The RF DAC registers and the forwarded clock's buffer hang on a trunk of
# their own in the east strip, and no tree is built below it. The kit
# allows a fanout of 8, so the trunk drives two leaves of seven registers,
# the south and the north half of the bank, and the clock buffer itself.
# The clock thus leaves one leaf buffer ahead of the data, which the data
# window of the bank needs at the fast corner.
set root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set registers {}
set clock_buffer ""
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  if {[string match *u_rfdac_clk_buffer [$inst getName]]} {
    if {[[$inst findITerm A] getNet] eq $root} {
      set clock_buffer $inst
    }
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] ne $root} continue
  lassign [$inst getLocation] x y
  lappend registers [list $y $inst]
}
if {[llength $registers] != 14 || $clock_buffer eq ""} {
  error "cts: the RF DAC bank has [llength $registers] registers on the root, not 14 and the clock buffer"
}

# move a kept pin onto a net of the bank's clock
proc hang {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
}

# place a buffer of the bank in the east strip's fence
proc fence {inst x y} {
  global block
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    if {[$region getName] eq "rfdac_strip"} {
      [lindex [$region getGroups] 0] addInst $inst
    }
  }
  $inst setDoNotTouch 1
}

set trunk_net [odb::dbNet_create $block rfdac_clock_trunk]
set trunk [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] u_rfdac_clock_trunk]
[$trunk findITerm A] connect $root
[$trunk findITerm X] connect $trunk_net
hang $clock_buffer A $trunk_net
lassign [$clock_buffer getLocation] trunk_x trunk_y
fence $trunk $trunk_x $trunk_y

set registers [lsort -integer -index 0 $registers]
set leaf_nets [list $trunk_net]
foreach half {south north} part [list [lrange $registers 0 6] [lrange $registers 7 end]] {
  set leaf_net [odb::dbNet_create $block rfdac_clock_leaf_$half]
  set leaf_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] u_rfdac_clock_leaf_$half]
  [$leaf_buffer findITerm A] connect $trunk_net
  [$leaf_buffer findITerm X] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach entry $part {
    set inst [lindex $entry 1]
    hang $inst CLK $leaf_net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  fence $leaf_buffer [expr {$sum_x / 7}] [expr {$sum_y / 7}]
  set_dont_touch rfdac_clock_leaf_$half
  lappend leaf_nets $leaf_net
}
set_dont_touch rfdac_clock_trunk
detailed_placement

# Move each clock gate to the centre of the registers it clocks, so that
# only the leaf buffers below it switch with it, and list how far each
# stands from that centre once legalized.
proc sink_centre {gate} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set place [sink_centre $inst]
  if {$place eq {}} continue
  lappend gates $inst
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}
detailed_placement
set dbu [$block getDbUnitsPerMicron]
set gate_list [open $out/gates.txt w]
puts $gate_list "# clock gates: instance sinks centre_x_um centre_y_um distance_um"
set farthest 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  lassign [sink_centre $gate] x y count
  set box [$gate getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  puts $gate_list [format "%s %d %.1f %.1f %.1f" [$gate getName] $count [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $distance]
}
close $gate_list
puts [format "cts: %d clock gates at their sinks' centres, farthest %.1f um off" [llength $gates] $farthest]

# Hold the gates there: the tree's first buffers land on them, and the
# legalizer would otherwise push a gate aside by tens of microns.
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# Clock cells drive at most 8 pins, the kit's fanout limit.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.10 -apply_ndr none

# the trunk and the leaves must still hold their 3, 7 and 7 loads alone
set held [lmap net $leaf_nets { expr {[llength [$net getITerms]] - 1} }]
if {$held ne {3 7 7}} {
  error "cts: the RF DAC trunk and leaves have $held loads after the tree, not 3 7 7"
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

# Hold repair hangs new loads on existing buffers: the BIST data nets
# into the macros reached a fanout of 11. Repair the limits it broke here,
# where it is cheap, rather than on the routed chip.
repair_design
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

# Free the gates and the revision ties again for the routed stages: their
# repair's site search fails on fixed cells (LPN-0009), and the little it
# moves them is measured by the clock report and the tie list.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ([[$inst getMaster] getName] eq "sg13g2_slgcp_1"
      || [string match u_core.u_reg_file.u_revision_ties.* [$inst getName]])} {
    $inst setPlacementStatus PLACED
  }
}

save_stage
