# ECO on the signed-off layout: revision register and spare cells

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

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

# Names in the database carry escaped brackets, as the netlist reader
# leaves them.
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Note the start's cells and places, which must not change.
set start_cells {}
foreach inst [$block getInsts] {
  if {[filler $inst]} continue
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
puts "eco: start holds [dict size $start_cells] cells besides fillers"

# Let the new cells take the fillers' sites, and open a session of edits
# whose nets the router takes up at its end.
remove_fillers
set_routing_values
global_route -start_incremental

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

# Make a net that the start must not have.
proc new_net {name} {
  global block created_nets
  set name [db_name $name]
  if {[dict exists $created_nets $name]} {
    return [dict get $created_nets $name]
  }
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is in the start already"
  }
  set net [odb::dbNet_create $block $name]
  dict set created_nets $name $net
  return $net
}

proc new_inst {master_name name} {
  global block
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name is in the start already"
  }
  return [odb::dbInst_create $block [master $master_name] $name]
}

# Read the patch that the new synthesis gives.
set created_nets {}
set new_cells {}
set pins {}
set outputs {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lappend new_cells [new_inst [lindex $words 2] [lindex $words 1]]
    }
    pin {
      lappend pins [lrange $words 1 end]
    }
    out {
      lappend outputs [lrange $words 1 end]
    }
    default {
      error "eco: unknown patch line '$line'"
    }
  }
}
close $patch
puts "eco: [llength $new_cells] cells of the revision register"

# Wire the new cells' inputs and inner nets.
foreach item $pins {
  lassign $item name pin kind target
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  switch $kind {
    new {
      set net [new_net $target]
    }
    q {
      set net [[[register $target] findITerm Q] getNet]
    }
    d {
      set net [[[register $target] findITerm D] getNet]
    }
    default {
      error "eco: unknown pin kind $kind"
    }
  }
  $iterm connect $net
}

# Move each word register's D onto its new gate.
foreach item $outputs {
  lassign $item name pin target
  regexp {\[(\d+)\]$} $target -> bit
  set net [new_net u_core.u_reg_file.data_low\[$bit\]]
  set flop_d [[register $target] findITerm D]
  $flop_d disconnect
  $flop_d connect $net
  [[$block findInst [db_name $name]] findITerm $pin] connect $net
}
puts "eco: [llength $outputs] word registers take their input through the new gates"

# Note the rows' free intervals, in sites, after the fillers went. A row
# line of the core is split into segments where macros cut it.
set row_y0 inf
foreach row [$block getRows] {
  set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set segments {}
foreach row [$block getRows] {
  dict lappend segments [expr {([lindex [$row getOrigin] 1] - $row_y0) / $row_height}] $row
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $segments]] + 1}]
set used {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  set first [expr {($y0 - $row_y0) / $row_height}]
  set last [expr {($y1 - $row_y0 - 1) / $row_height}]
  for {set index [expr {max($first, 0)}]} {$index <= $last && $index < $row_count} {incr index} {
    dict lappend used $index [list $x0 $x1]
  }
}

# Keep new cells off placement blockages, the density-capped corner
# included, and out of the fenced regions.
set keep_out {}
foreach blockage [$block getBlockages] {
  lappend keep_out [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend keep_out {*}[$region getBoundaries]
}
foreach box $keep_out {
  set first [expr {([$box yMin] - $row_y0) / $row_height}]
  set last [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
  for {set index [expr {max($first, 0)}]} {$index <= $last && $index < $row_count} {incr index} {
    dict lappend used $index [list [$box xMin] [$box xMax]]
  }
}

# Find the free place for a width nearest to a point, in database units.
proc free_place {x y width {reach 60}} {
  global segments used row_y0 row_height site_width row_count
  set centre [expr {int(($y - $row_y0) / $row_height)}]
  set best {}
  set best_cost inf
  for {set step 0} {$step <= $reach} {incr step} {
    foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {![dict exists $segments $index]} continue
      set row_y [expr {$row_y0 + $index * $row_height}]
      set dy [expr {abs($row_y - $y)}]
      if {$dy >= $best_cost} continue
      set taken [lsort -integer -index 0 [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]]
      foreach row [dict get $segments $index] {
        set start [lindex [$row getOrigin] 0]
        set end [expr {$start + [$row getSiteCount] * $site_width}]
        set gap_start $start
        foreach interval [concat $taken [list [list $end $end]]] {
          lassign $interval from to
          if {$to <= $gap_start} continue
          set gap_end [expr {min($from, $end)}]
          # the nearest site to the wanted left edge inside the gap
          set want [expr {$x - $width / 2}]
          set want [expr {$start + round(double($want - $start) / $site_width) * $site_width}]
          set lowest [expr {$start + (($gap_start - $start + $site_width - 1) / $site_width) * $site_width}]
          set want [expr {max($lowest, min($want, $gap_end - $width))}]
          set want [expr {$start + (($want - $start) / $site_width) * $site_width}]
          if {$want >= $lowest && $want + $width <= $gap_end} {
            set cost [expr {abs($want + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $index $want [$row getOrient]]
            }
          }
          set gap_start [expr {max($gap_start, $to)}]
          if {$gap_start >= $end} break
        }
      }
    }
    if {$best ne {} && $step * $row_height > $best_cost} break
  }
  if {$best eq {}} {
    error "eco: no free place for [expr {$width / 1000.0}] um near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return $best
}

# Put a cell, or cells side by side, at a free place near a point.
proc place_cells {insts x y} {
  global used row_y0 row_height
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_place $x $y $width] index left orient
  set row_y [expr {$row_y0 + $index * $row_height}]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    set right [expr {$left + [[$inst getMaster] getWidth]}]
    dict lappend used $index [list $left $right]
    set left $right
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each new gate of the word at its register, the rest at decode.
set feeding {}
foreach item $outputs {
  dict set feeding [db_name [lindex $item 0]] [lindex $item 2]
}
foreach inst $new_cells {
  set name [$inst getName]
  if {[string match *u_revision_ties* $name]} continue
  if {[dict exists $feeding $name]} {
    place_cells [list $inst] {*}[centre [register [dict get $feeding $name]]]
  } else {
    place_cells [list $inst] {*}[centre [register u_core.u_reg_file.decode]]
  }
}

# Choose the tie pairs' place: of the windows of 40 um that hold at least
# 40 register-file cells, the one with the least cell area, away from the
# density-capped corner, where the read multiplexer crowds the routes.
set bin [expr {20 * $dbu}]
set area {}
set file_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isBlock] || [$inst isPad]} continue
  lassign [centre $inst] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr area $key [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  if {[string match u_core.u_reg_file.* [$inst getName]]} {
    dict incr file_cells $key
  }
}
set capped {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend capped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set best_area inf
foreach key [dict keys $file_cells] {
  lassign $key bx by
  set x [expr {($bx + 1) * $bin}]
  set y [expr {($by + 1) * $bin}]
  set near_cap 0
  foreach box $capped {
    lassign $box cx0 cy0 cx1 cy1
    if {$x > $cx0 - 2 * $bin && $x < $cx1 + 2 * $bin && $y > $cy0 - 2 * $bin && $y < $cy1 + 2 * $bin} {
      set near_cap 1
    }
  }
  if {$near_cap} continue
  set sum 0
  set register_file 0
  foreach dx {0 1} {
    foreach dy {0 1} {
      set window_key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {[dict exists $area $window_key]} {
        incr sum [dict get $area $window_key]
      }
      if {[dict exists $file_cells $window_key]} {
        incr register_file [dict get $file_cells $window_key]
      }
    }
  }
  if {$register_file < 40} continue
  if {$sum < $best_area} {
    set best_area $sum
    set tie_x $x
    set tie_y $y
  }
}
puts [format "eco: tie pairs at %.1f %.1f um, %d um2 of cells in its 40 um window" \
  [expr {$tie_x / double($dbu)}] [expr {$tie_y / double($dbu)}] $best_area]

# Place each bit's pair side by side, high first, in two columns.
for {set bit 0} {$bit < 16} {incr bit} {
  set high [$block findInst [db_name u_core.u_reg_file.u_revision_ties.g_bit\[$bit\].u_hi]]
  set low [$block findInst [db_name u_core.u_reg_file.u_revision_ties.g_bit\[$bit\].u_lo]]
  set x [expr {$tie_x + (($bit % 2) * 2 - 1) * 6 * $dbu}]
  set y [expr {$tie_y + (($bit / 2) - 4) * $row_height}]
  place_cells [list $high $low] $x $y
}

# Spare cell groups on a square grid over the standard-cell area, each at
# the free place nearest its grid point. A group is dropped where no row
# has room within the grid's half pitch, as over a macro's middle.
set pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]
set group_cells {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  and2 sg13g2_and2_1 or2 sg13g2_or2_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1
  tielo0 sg13g2_tielo tielo1 sg13g2_tielo tielo2 sg13g2_tielo tiehi sg13g2_tiehi
}
# each tie drives at most eight inputs, Liberty's fanout limit
set group_ties {
  tielo0 {nand2 A nand2 B nor2 A nor2 B inv0 A inv1 A and2 A and2 B}
  tielo1 {or2 A or2 B mux2 A0 mux2 A1 mux2 S xor2 A xor2 B buf A}
  tielo2 {aoi21 A1 aoi21 A2 aoi21 B1 flop D flop SCD flop SCE flop CLK}
  tiehi {flop RESET_B}
}
# Make a group's cells at the free places nearest a point and tie them.
proc make_group {group x y} {
  global group_cells group_ties groups
  set members {}
  foreach {kind cell} $group_cells {
    set inst [new_inst $cell spare_${group}_$kind]
    dict set members $kind $inst
    place_cells [list $inst] $x $y
  }
  dict for {tie loads} $group_ties {
    set net [new_net spare_${group}_${tie}_out]
    [[dict get $members $tie] findITerm [expr {$tie eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
    foreach {kind pin} $loads {
      [[dict get $members $kind] findITerm $pin] connect $net
    }
  }
  dict set groups $group [list $x $y]
}

set core [$block getCoreArea]
set groups {}
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set grid_rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($grid_rows - 1) * $pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $grid_row * $pitch}]
    if {[catch {free_place $x $y [expr {8 * $site_width}] [expr {$pitch / 2 / $row_height}]} place]} continue
    lassign $place index left
    set place_x [expr {$left + 4 * $site_width}]
    set place_y [expr {$row_y0 + $index * $row_height}]
    if {abs($place_x - $x) > $pitch / 2 || abs($place_y - $y) > $pitch / 2} continue
    make_group [format "c%02d_r%02d" $column $grid_row] $place_x $place_y
  }
}
set grid_groups [dict size $groups]

# Note each logic cell's distance to its nearest group.
set logic {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst isPad] || [filler $inst]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[string match spare_* [$inst getName]]} continue
  lappend logic [$inst getName] {*}[centre $inst]
}
proc nearest_group {x y} {
  global groups
  set nearest inf
  dict for {group place} $groups {
    lassign $place gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  return $nearest
}
set distance {}
foreach {name x y} $logic {
  dict set distance $name [nearest_group $x $y]
}

# Add a group at the free place nearest the farthest cell while that
# brings it within reach, where the grid leaves channels beside the macros
# and the core's edge uncovered. Cells that no free place can serve (in
# the RF DAC fence, or deep in a macro's halo) are passed over.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set extra 0
set passed {}
while 1 {
  set worst 0
  foreach {name x y} $logic {
    if {[dict exists $passed $name]} continue
    if {[dict get $distance $name] > $worst} {
      set worst [dict get $distance $name]
      set worst_cell $name
      set worst_place [list $x $y]
    }
  }
  if {$worst <= $reach} break

  # aim at the middle of the uncovered cells around the farthest one
  lassign $worst_place wx wy
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {name x y} $logic {
    if {[dict get $distance $name] > $reach && hypot($x - $wx, $y - $wy) < $reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set aim [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {[catch {free_place {*}$aim [expr {8 * $site_width}]} place] || hypot($wx - [lindex $place 1], $wy - $row_y0 - [lindex $place 0] * $row_height) > $reach} {
    set aim $worst_place
  }
  lassign [free_place {*}$aim [expr {8 * $site_width}]] index left
  set gx [expr {$left + 4 * $site_width}]
  set gy [expr {$row_y0 + $index * $row_height}]
  lassign $worst_place x y
  if {hypot($x - $gx, $y - $gy) > $reach} {
    dict set passed $worst_cell 1
    continue
  }
  make_group [format "e%02d" [incr extra]] $gx $gy
  foreach {name x y} $logic {
    dict set distance $name [expr {min([dict get $distance $name], hypot($x - $gx, $y - $gy))}]
  }
}
set worst 0
set beyond 0
foreach {name x y} $logic {
  if {[dict get $distance $name] > $reach} {
    incr beyond
  }
  if {[dict get $distance $name] > $worst} {
    set worst [dict get $distance $name]
    set worst_cell $name
  }
}
set spare_count [expr {[dict size $groups] * [llength $group_cells] / 2}]
puts "eco: [dict size $groups] spare groups ($grid_groups on the grid, $extra added) of [expr {[llength $group_cells] / 2}] cells, $spare_count cells"
puts [format "eco: worst distance from a logic cell to a spare group %.1f um (%s), %d of %d cells beyond %.0f um" \
  [expr {$worst / $dbu}] $worst_cell $beyond [expr {[llength $logic] / 3}] [expr {$reach / $dbu}]]

# Repair slew, load and fanout on the changed nets alone: every other
# net is held as it was signed off.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $created_nets $name]} {
    dict set changed $name 1
  }
}
foreach item $pins {
  lassign $item name pin kind target
  dict set changed [[[[$block findInst [db_name $name]] findITerm $pin] getNet] getName] 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
puts "eco: [dict size $changed] changed nets repaired alone"

# Legalise with every start cell fixed; none may move.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set planned {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set planned [$inst getName] [$inst getLocation]
  }
}
detailed_placement
dict for {name place} $planned {
  set now [[$block findInst $name] getLocation]
  if {$now ne $place} {
    puts "eco: legalised $name from $place to $now"
  }
}
set resized 0
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: start cell $name removed"
  }
  lassign $place x y orient status cell
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    error "eco: start cell $name moved"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    puts "eco: $name resized from $cell to [[$inst getMaster] getName]"
    incr resized
  }
}
global_connect
check_placement -verbose

# Write the spare list and the counts.
set list [open $out/spares.txt w]
puts $list "# spare cells placed by flow/eco_change.tcl: instance cell x_um y_um orient group"
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign [$inst getLocation] x y
  if {![regexp {^spare_(c\d+_r\d+|e\d+)_} [$inst getName] -> group]} {
    error "eco: spare instance [$inst getName] names no group"
  }
  puts $list [format "%s %s %.2f %.2f %s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $group]
}
close $list
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts "eco: cells added $added, removed 0, moved 0, resized $resized"
write_db $out/placed.odb

# Give each tie pair three stubs on Metal3, over its cells on the track
# nearest the row's middle: the high tie's, the landing of the bit's net
# and the low tie's. Until the route is done the stubs are pins of their
# nets, so the router brings each tie and the bit's reader to its own.
set stub_layer [$tech findLayer Metal3]
set stub_width [$stub_layer getWidth]
set tracks [[$block findTrackGrid $stub_layer] getGridY]
set stub_places {0.20 1.10 1.47 2.37 2.74 3.64}
set revision_value 0x0200
set stubs {}
set routed_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
  set prefix u_core.u_reg_file.u_revision_ties.g_bit\[$bit\]
  set high [$block findInst [db_name $prefix.u_hi]]
  set low [$block findInst [db_name $prefix.u_lo]]
  set bit_net [$block findNet [db_name u_core.u_reg_file.revision\[$bit\]]]
  lassign [$high getLocation] x y
  set middle [expr {$y + $row_height / 2}]
  set track [lindex $tracks 0]
  foreach candidate $tracks {
    if {abs($candidate - $middle) < abs($track - $middle)} {
      set track $candidate
    }
  }

  # split the chosen tie off the bit's net for the route
  foreach {tie pin net_name} [list $high L_HI $prefix.high $low L_LO $prefix.low] {
    set iterm [$tie findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set tie_net [new_net $net_name]
    $iterm connect $tie_net
    lappend routed_nets $tie_net
  }
  lappend routed_nets $bit_net

  set index 0
  foreach net [list [$block findNet [db_name $prefix.high]] $bit_net [$block findNet [db_name $prefix.low]]] \
    kind {high landing low} {
    set left [expr {$x + round([lindex $stub_places $index] * $dbu)}]
    set right [expr {$x + round([lindex $stub_places [expr {$index + 1}]] * $dbu)}]
    set box [list $left [expr {$track - $stub_width / 2}] $right [expr {$track + $stub_width / 2}]]
    set bterm [odb::dbBTerm_create $net eco_stub_${kind}_$bit]
    $bterm setIoType [expr {$kind eq "landing" ? "INPUT" : "OUTPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $stub_layer {*}$box
    $bpin setPlacementStatus FIRM
    dict set stubs $bit $kind [list $net $bterm $box]
    incr index 2
  }
}

# Route again every net whose wires cross a stub, besides the nets whose
# pins changed.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set stub_area {}
dict for {bit kinds} $stubs {
  dict for {kind item} $kinds {
    lassign [lindex $item 2] x0 y0 x1 y1
    set spacing [expr {$dbu / 2}]
    lappend stub_area [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
}
set crossing 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  set net_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set near 0
  foreach area $stub_area {
    if {[overlaps $net_box $area]} {
      set near 1
      break
    }
  }
  if {!$near} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set hit 0
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] ne $stub_layer} continue
    foreach area $stub_area {
      if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $area]} {
        set hit 1
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    incr crossing
  }
}
puts "eco: $crossing nets crossed the stubs and are routed again"

# Route the nets whose pins changed anew: the start's nets that the new
# gates read or that lost a register's D, and every new net.
set touched 0
foreach item $pins {
  lassign $item name pin kind target
  if {$kind eq "new"} continue
  set net [[[$block findInst [db_name $name]] findITerm $pin] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched start nets with new or lost pins are routed again"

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

# Take the stub pins away and draw the jumper on Metal3 from the landing
# to the chosen tie's stub, whose net joins the bit's. The other tie's
# stub gets a short wire outwards, for Metal3's minimum area.
set stub_length [expr {round(0.8 * $dbu)}]
set jumpers [open $out/jumpers.txt w]
puts $jumpers "# revision jumpers drawn by flow/eco_change.tcl: bit value layer x0 x1 y (um)"
dict for {bit kinds} $stubs {
  set points {}
  foreach kind {high landing low} {
    lassign [dict get $kinds $kind] net bterm box
    dict set points $kind [reach_point $net $box]
    odb::dbBTerm_destroy $bterm
  }
  set value [expr {($revision_value >> $bit) & 1}]
  set chosen [expr {$value ? "high" : "low"}]
  set other [expr {$value ? "low" : "high"}]
  lassign [dict get $kinds landing] bit_net - box
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set from [dict get $points landing]
  set to [dict get $points $chosen]
  add_path $bit_net $stub_layer $from $to $y
  set tie_net [lindex [dict get $kinds $chosen] 0]
  [$bit_net getWire] append [$tie_net getWire]
  $bit_net mergeNet $tie_net
  set other_net [lindex [dict get $kinds $other] 0]
  set start [dict get $points $other]
  add_path $other_net $stub_layer $start [expr {$start + ($other eq "low" ? $stub_length : -$stub_length)}] $y
  puts $jumpers [format "%d %d %s %.3f %.3f %.3f" $bit $value [$stub_layer getName] \
    [expr {min($from, $to) / double($dbu)}] [expr {max($from, $to) / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $jumpers

# Keep the spare cells from later repairs.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

check_routed_wiring
check_routes $out/drc_check.rpt
save_stage
