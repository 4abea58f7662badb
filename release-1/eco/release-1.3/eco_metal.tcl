# Metal-only ECO: PA fault trip flag from spare cells, revision metal 1

source flow/setup.tcl

read_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set_false_path -to [get_ports {rfdac_data[*]}]

proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Note every cell's place and master, none of which may change.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: start holds [dict size $start_cells] cells, fillers included"

# Find the registers by their names without the synthesis suffix.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {$} $name] > 0} {
    dict set registers [string map {\\ {}} [lindex [split $name {$}] 0]] $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the start"
  }
  return [dict get $registers $name]
}

# Take the nets that the change reads from release 1.2's netlist. The
# synchronized fault leaves u_pin_sync.q[1] through one buffer towards the
# mute, status and interrupt gates, and a hold buffer along the scan chain.
set sync_flop [register u_core.u_output_control.u_pin_sync.q\[1\]]
set fault_sync NULL
foreach iterm [[[pin $sync_flop Q] getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set reader [$iterm getInst]
  if {[[$reader getMaster] getName] ne "sg13g2_buf_2"} continue
  set fault_sync [[pin $reader X] getNet]
}
if {$fault_sync eq "NULL"} {
  error "eco: no buffered net of the synchronized fault"
}
set fault_readers {}
foreach iterm [$fault_sync getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend fault_readers $iterm
  }
}
puts "eco: synchronized fault on [$fault_sync getName], [llength $fault_readers] readers move to fault_held"

# The STATUS write strobe is inverted on _0692_ (a NAND3 of the write,
# register-window and address decodes), which clears the sticky bits with
# data_word; equivalence proves the use below.
set status_write_n [find_net u_core.u_reg_file._0692_]
if {[[[[driver $status_write_n] getInst] getMaster] getName] ne "sg13g2_nand3_1"} {
  error "eco: [$status_write_n getName] is not driven by a NAND3"
}
set data_bit [[pin [register u_core.u_reg_file.data_word\[4\]] Q] getNet]

# Aim the change at the middle of the gates it feeds and reads.
set sum_x 0
set sum_y 0
set points [list [driver $status_write_n] [pin [register u_core.u_reg_file.data_word\[4\]] Q] {*}$fault_readers]
foreach iterm $points {
  lassign [centre [$iterm getInst]] x y
  incr sum_x $x
  incr sum_y $y
}
set aim_x [expr {$sum_x / [llength $points]}]
set aim_y [expr {$sum_y / [llength $points]}]
puts [format "eco: logic centre %.1f %.1f um" [expr {$aim_x / double($dbu)}] [expr {$aim_y / double($dbu)}]]

# Walk each scan chain from its input gate, through buffers and
# inverters, to its output multiplexer.
proc scan_next {net chain} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SCD"} {
          return $inst
        }
        if {[$inst getName] eq "u_scan_out_mux_$chain" && $pin_name eq "A1"} {
          return $inst
        }
        if {$pin_name eq "A" && [regexp {^sg13g2_(buf_|dlygate|dlyb|inv_)} $master]} {
          set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
          lappend following [[pin $inst $output] getNet]
        }
      }
    }
    set frontier $following
  }
  error "eco: chain $chain breaks at [$net getName]"
}
set chains {}
set chain_of {}
set previous_of {}
for {set chain 0} {$chain < 6} {incr chain} {
  set inst [find_inst u_scan_in_gate_$chain]
  set net [[pin $inst X] getNet]
  set flops {}
  set previous NULL
  while 1 {
    set next [scan_next $net $chain]
    if {[$next getName] eq "u_scan_out_mux_$chain"} break
    lappend flops $next
    dict set chain_of [$next getName] $chain
    dict set previous_of [$next getName] $previous
    set previous $next
    set net [[pin $next Q] getNet]
  }
  dict set chains $chain $flops
  puts "eco: chain $chain holds [llength $flops] flops"
}
set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]

# Leaf hold slack at the fast corner in each mode, from the start layout.
set hold_margin $::env(HOLD_MARGIN)
set leaf_hold {}
foreach mode {func shift bist} {
  set file [open $::env(LEAF_HOLD)/leaf_hold_$mode.txt]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name sinks slack
    if {![dict exists $leaf_hold $name] || $slack < [dict get $leaf_hold $name]} {
      dict set leaf_hold $name $slack
    }
  }
  close $file
}

# Trace a leaf up its tree: the clk_core port with no clock gate, clock
# multiplexer or RF DAC trunk on the way.
set root [[$block findBTerm clk_core] getNet]
proc ungated_core_leaf {net} {
  global root
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      # the clock pad drives the tree's root net
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq "clk_core"}]
      }
      return 0
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master] || [string match *mux* $master] || [string match *rfdac* [$inst getName]]} {
      return 0
    }
    if {[string match sg13g2_IOPad* $master]} {
      return [string match *clk_core* [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Choose the leaf first: ungated clk_core, at most seven sinks, fast hold
# margin at every sink in every mode, and two neighbours of one of the
# shortest chains on it. Of those, the leaf nearest the logic.
set best_cost inf
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_* $name]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] > 7 || ![dict exists $leaf_hold $name]} continue
  if {[dict get $leaf_hold $name] < $hold_margin} continue
  set pair {}
  foreach inst $sinks {
    set key [$inst getName]
    if {![dict exists $chain_of $key]} continue
    set previous [dict get $previous_of $key]
    if {$previous eq "NULL" || [lsearch -exact $sinks $previous] < 0} continue
    if {[llength [dict get $chains [dict get $chain_of $key]]] != $shortest} continue
    set pair [list $previous $inst]
    break
  }
  if {$pair eq {}} continue
  if {![ungated_core_leaf $net]} continue
  set sum_x 0
  set sum_y 0
  foreach inst $sinks {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf_x [expr {$sum_x / [llength $sinks]}]
  set leaf_y [expr {$sum_y / [llength $sinks]}]
  set cost [expr {hypot($leaf_x - $aim_x, $leaf_y - $aim_y)}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set leaf $net
    set leaf_pair $pair
    set leaf_place [list $leaf_x $leaf_y]
    set leaf_sinks [llength $sinks]
  }
}
if {$best_cost == inf} {
  error "eco: no clk_core leaf meets the rules"
}
lassign $leaf_pair previous next
set chain [dict get $chain_of [$next getName]]
puts [format "eco: leaf %s, %d sinks, worst fast hold %.3f ns over the modes, %.1f um from the logic" \
  [$leaf getName] $leaf_sinks [dict get $leaf_hold [$leaf getName]] [expr {$best_cost / $dbu}]]
puts "eco: splice into chain $chain between [$previous getName] and [$next getName]"

# Take the spare flop nearest the leaf, and the spare gates of the group
# nearest the logic.
proc nearest_spare {kind x y} {
  global block
  set best inf
  set found NULL
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(c\\d+_r\\d+|e\\d+)_${kind}\$" [$inst getName]]} continue
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $inst
    }
  }
  return $found
}
set flop [nearest_spare flop {*}$leaf_place]
regexp {^spare_(.*)_flop$} [$flop getName] -> flop_group
set gate_group [regsub {_or2$} [[nearest_spare or2 $aim_x $aim_y] getName] {}]
puts "eco: trip flag [$flop getName], gates of ${gate_group}"
proc spare {kind} {
  global gate_group
  return [find_inst ${gate_group}_$kind]
}

# Open a session of edits whose nets the router takes up at its end.
set_routing_values
global_route -start_incremental

# Free the used spares' inputs from their ties.
set used {}
set touched {}
proc take {inst function} {
  global used touched
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isConnected]} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
    $iterm disconnect
  }
  dict set used [$inst getName] $function
}
proc attach {inst pin_name net} {
  global touched
  [pin $inst $pin_name] connect $net
  dict set touched [$net getName] $net
}
proc new_net {name} {
  global block
  if {[$block findNet [db_name $name]] ne "NULL"} {
    error "eco: net $name is in the start already"
  }
  return [odb::dbNet_create $block [db_name $name]]
}

# Build the trip flag: next = fault | (trip & ~(status write & data bit 4)).
take $flop trip_flag
set trip [new_net u_core.u_output_control.trip]
set trip_next [new_net u_core.u_output_control.trip_next]
set reset_net [[pin $previous RESET_B] getNet]
set chain_net [[pin $next SCD] getNet]
attach $flop Q $trip
attach $flop D $trip_next
attach $flop CLK $leaf
attach $flop RESET_B $reset_net
attach $flop SCE [[pin $next SCE] getNet]
[pin $next SCD] disconnect
attach $flop SCD $chain_net
attach $next SCD $trip

set status_write [new_net u_core.u_reg_file.write_status]
take [spare inv0] status_write
attach [spare inv0] A $status_write_n
attach [spare inv0] Y $status_write

set clear_n [new_net u_core.u_reg_file.fault_clear_n]
take [spare nand2] fault_clear_n
attach [spare nand2] A $status_write
attach [spare nand2] B $data_bit
attach [spare nand2] Y $clear_n

set trip_next_n [new_net u_core.u_output_control.trip_next_n]
take [spare aoi21] trip_next_n
attach [spare aoi21] A1 $trip
attach [spare aoi21] A2 $clear_n
attach [spare aoi21] B1 $fault_sync
attach [spare aoi21] Y $trip_next_n

take [spare inv1] trip_next
attach [spare inv1] A $trip_next_n
attach [spare inv1] Y $trip_next

# Hold the outputs muted and STATUS [4] set while the flag is.
set fault_held [new_net u_core.u_output_control.fault_held]
take [spare or2] fault_held
foreach iterm $fault_readers {
  $iterm disconnect
  $iterm connect $fault_held
}
attach [spare or2] A $fault_sync
attach [spare or2] B $trip
attach [spare or2] X $fault_held
puts "eco: [dict size $used] spare cells used, [llength $fault_readers] pins moved to fault_held"

# Flip REVISION bit 0 from the low tie to the high tie: route the bit's
# net, each tie's net and their Metal3 stubs again, then draw the jumper to
# the high tie's stub and leave the low tie's stub short.
set revision_bit 0
set revision_value 0x0201
set prefix u_core.u_reg_file.u_revision_ties.g_bit\[$revision_bit\]
set high [find_inst $prefix.u_hi]
set low [find_inst $prefix.u_lo]
set bit_net [find_net u_core.u_reg_file.revision\[$revision_bit\]]
set high_net [find_net $prefix.high]
if {[[pin $low L_LO] getNet] ne $bit_net} {
  error "eco: bit $revision_bit does not read its low tie in the start"
}
[pin $low L_LO] disconnect
set low_net [new_net $prefix.low]
[pin $low L_LO] connect $low_net
foreach net [list $bit_net $high_net] {
  odb::dbWire_destroy [$net getWire]
}

set stub_layer [$tech findLayer Metal3]
set stub_width [$stub_layer getWidth]
set tracks [[$block findTrackGrid $stub_layer] getGridY]
set stub_places {0.20 1.10 1.47 2.37 2.74 3.64}
lassign [$high getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {$y + $row_height / 2}]
set track [lindex $tracks 0]
foreach candidate $tracks {
  if {abs($candidate - $middle) < abs($track - $middle)} {
    set track $candidate
  }
}
set stubs {}
set index 0
foreach net [list $high_net $bit_net $low_net] kind {high landing low} {
  set left [expr {$x + round([lindex $stub_places $index] * $dbu)}]
  set right [expr {$x + round([lindex $stub_places [expr {$index + 1}]] * $dbu)}]
  set box [list $left [expr {$track - $stub_width / 2}] $right [expr {$track + $stub_width / 2}]]
  set bterm [odb::dbBTerm_create $net eco_stub_${kind}_$revision_bit]
  $bterm setIoType [expr {$kind eq "landing" ? "INPUT" : "OUTPUT"}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $stub_layer {*}$box
  $bpin setPlacementStatus FIRM
  dict set stubs $kind [list $net $bterm $box]
  incr index 2
}

# Route every net whose pins changed anew.
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted start nets with new or lost pins and the revision bit's two nets are routed again"

global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion
detailed_route -output_drc $out/drc.rpt -verbose 1

# Find where the router reached a stub on Metal3: a via's middle, else
# the end of a wire that runs into the stub along its track.
proc reach_point {net box} {
  global stub_layer stub_width
  lassign $box x0 y0 x1 y1
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set vias {}
  set ends {}
  while {[$iterator next $shape]} {
    if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
    if {[$shape isVia]} {
      set layers [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]]
      if {$stub_layer in $layers} {
        lappend vias [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    } elseif {[$shape getTechLayer] eq $stub_layer} {
      foreach end [list [expr {[$shape xMin] + $stub_width / 2}] [expr {[$shape xMax] - $stub_width / 2}]] {
        if {$end >= $x0 && $end <= $x1} {
          lappend ends $end
        }
      }
    }
  }
  if {$vias ne {}} {
    return [lindex [lsort -integer $vias] 0]
  }
  if {$ends ne {}} {
    return [lindex [lsort -integer $ends] 0]
  }
  error "eco: the router did not reach the stub of [$net getName]"
}

proc add_path {net layer x0 x1 y} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
}

# Draw the jumper from the landing to the high tie's stub and join its
# net to the bit's; the low tie keeps a short stub for Metal3's area.
set points {}
foreach kind {high landing low} {
  lassign [dict get $stubs $kind] net bterm box
  dict set points $kind [reach_point $net $box]
  odb::dbBTerm_destroy $bterm
}
set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
set from [dict get $points landing]
set to [dict get $points high]
add_path $bit_net $stub_layer $from $to $y
[$bit_net getWire] append [$high_net getWire]
$bit_net mergeNet $high_net
set start [dict get $points low]
set stub_length [expr {round(0.8 * $dbu)}]
add_path $low_net $stub_layer $start [expr {$start + $stub_length}] $y
set jumpers [open $out/jumpers.txt w]
puts $jumpers "# revision jumper redrawn by eco/release-1.3/eco_metal.tcl: bit value layer x0 x1 y (um)"
puts $jumpers [format "%d 1 %s %.3f %.3f %.3f" $revision_bit [$stub_layer getName] \
  [expr {min($from, $to) / double($dbu)}] [expr {max($from, $to) / double($dbu)}] [expr {$y / double($dbu)}]]
close $jumpers

# Keep the used spares from later repairs, as the others.
foreach name [dict keys $used] {
  [find_inst $name] setDoNotTouch 1
}

# Nothing may be added, removed, moved or resized.
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts "eco: cell [$inst getName] added"
    incr changed
  }
}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: cell $name removed"
    incr changed
    continue
  }
  lassign $place x y orient master
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "eco: cell $name moved or resized"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed cells added, removed, moved or resized"
}
puts "eco: cells added 0, removed 0, moved 0, resized 0"

# Write the used spares and the chain record.
set list [open $out/used_spares.txt w]
puts $list "# spare cells used by eco/release-1.3/eco_metal.tcl: instance cell function pin=net"
foreach name [lsort [dict keys $used]] {
  set inst [find_inst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $list "$name [[$inst getMaster] getName] [dict get $used $name] [join [lsort $pins] { }]"
}
close $list
set record [open $out/chains.txt w]
for {set index 0} {$index < 6} {incr index} {
  set flops [dict get $chains $index]
  if {$index == $chain} {
    set at [lsearch -exact $flops $next]
    set flops [linsert $flops $at $flop]
  }
  puts $record "scan stitch: chain $index, [llength $flops] flops, adc_data\[$index\] to envdac_data\[$index\], ends on [[lindex $flops end] getName]"
}
puts $record "scan eco: [$flop getName] joins chain $chain after [$previous getName] before [$next getName]"
close $record

check_routed_wiring
check_routes $out/drc_check.rpt
save_stage
