# Spare cells and revision ties

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no cell $name"
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places where a group may stand: on a row, away from every macro and its
# halo and outside the RF DAC strip, whose fence holds the bank alone.
set blocked {}
set halo [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc usable {x y} {
  global blocked row_boxes
  return [expr {[inside $x $y $row_boxes] && ![inside $x $y $blocked]}]
}

# Look for a usable place near a point, ring by ring up to a distance.
proc near_place {x y limit} {
  global dbu
  set step [expr {10 * $dbu}]
  if {[usable $x $y]} {
    return [list $x $y]
  }
  for {set ring $step} {$ring <= $limit} {incr ring $step} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
      set px [expr {$x + $dx * $ring}]
      set py [expr {$y + $dy * $ring}]
      if {[usable $px $py]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

# One group: every kind of gate the next change may need, a scan flop and
# the ties that hold their inputs, each tie driving at most eight pins.
set group_cells {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  and2 sg13g2_and2_1 or2 sg13g2_or2_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1
  tielo0 sg13g2_tielo tielo1 sg13g2_tielo tielo2 sg13g2_tielo tiehi sg13g2_tiehi
}
set group_ties {
  tielo0 {nand2 A nand2 B nor2 A nor2 B inv0 A inv1 A and2 A and2 B}
  tielo1 {or2 A or2 B mux2 A0 mux2 A1 mux2 S xor2 A xor2 B buf A}
  tielo2 {aoi21 A1 aoi21 A2 aoi21 B1 flop D flop SCD flop SCE flop CLK}
  tiehi {flop RESET_B}
}
set groups {}

proc make_group {group x y} {
  global block group_cells group_ties groups
  set members {}
  foreach {kind cell} $group_cells {
    set inst [odb::dbInst_create $block [spare_master $cell] spare_${group}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set members $kind $inst
  }
  dict for {tie loads} $group_ties {
    set net [odb::dbNet_create $block spare_${group}_${tie}_out]
    [[dict get $members $tie] findITerm [expr {$tie eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
    foreach {kind pin} $loads {
      [[dict get $members $kind] findITerm $pin] connect $net
    }
  }
  dict set groups $group [list $x $y]
}

# Put groups on a square grid over the core, each at a usable place
# within half a pitch of its grid point.
set pitch [expr {$spare_pitch * $dbu}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set grid_rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($grid_rows - 1) * $pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set place [near_place [expr {$x_start + $column * $pitch}] [expr {$y_start + $grid_row * $pitch}] \
      [expr {$pitch / 2}]]
    if {$place eq {}} continue
    make_group [format "c%02d_r%02d" $column $grid_row] {*}$place
  }
}
set grid_groups [dict size $groups]

# Note each logic cell's distance to its nearest group. Cells in the RF
# DAC strip count as none: no group may stand there.
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [centre $inst] x y
  if {[inside $x $y $blocked]} continue
  lappend logic [$inst getName] $x $y
}
set distance {}
foreach {name x y} $logic {
  set nearest inf
  dict for {group place} $groups {
    lassign $place gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  dict set distance $name $nearest
}

# Add a group amid the uncovered cells around the farthest one while any
# cell is beyond reach, as in the channels beside the macros.
set reach [expr {$spare_reach * $dbu}]
set extra 0
while 1 {
  set worst 0
  foreach {name x y} $logic {
    if {[dict get $distance $name] > $worst} {
      set worst [dict get $distance $name]
      set worst_place [list $x $y]
    }
  }
  if {$worst <= $reach} break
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
  set place [near_place [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$reach / 2}]]
  if {$place eq {} || hypot($wx - [lindex $place 0], $wy - [lindex $place 1]) > $reach} {
    set place $worst_place
  }
  make_group [format "e%02d" [incr extra]] {*}$place
  lassign $place gx gy
  foreach {name x y} $logic {
    dict set distance $name [expr {min([dict get $distance $name], hypot($x - $gx, $y - $gy))}]
  }
}
set group_size [expr {[llength $group_cells] / 2}]
puts "spares: [dict size $groups] groups ($grid_groups on the grid, $extra added) of $group_size cells,\
  [expr {[dict size $groups] * $group_size}] cells, every logic cell within $spare_reach um of one"

# Keep the spare gates from repair. The flops stay free, since a kept
# flop stops the tree builder.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Place each revision bit's pair of ties side by side next to the gates
# that read them, in two columns, so that a metal change can swap a bit's
# tie in place.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_reg_file.u_revision_read.* [$inst getName]]} {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {$count == 0} {
  error "spares: no revision reading gates"
}
set tie_x [expr {$sum_x / $count}]
set tie_y [expr {$sum_y / $count}]

# the row under a point and the site column nearest it
proc row_place {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set column [expr {($x - [$box xMin]) / $site}]
    return [list [expr {[$box xMin] + $column * $site}] [$box yMin] [$row getOrient] [[$row getSite] getHeight]]
  }
  error "spares: no row under [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# The pairs are fixed before legalization, which moves the logic around
# them, and kept from repair, which would merge ties that look alike.
lassign [row_place $tie_x $tie_y] - - - row_height
for {set bit 0} {$bit < 16} {incr bit} {
  set high [$block findInst "u_core.u_reg_file.u_revision_ties.g_bit\\\[$bit\\\].u_hi"]
  set low [$block findInst "u_core.u_reg_file.u_revision_ties.g_bit\\\[$bit\\\].u_lo"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "spares: revision bit $bit lacks a tie"
  }
  lassign [row_place [expr {$tie_x + (($bit % 2) * 2 - 1) * 6 * $dbu}] \
    [expr {$tie_y + (($bit / 2) - 4) * $row_height}]] x y orient
  foreach tie [list $high $low] {
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    $tie setDoNotTouch 1
    incr x [[$tie getMaster] getWidth]
  }
}
puts [format "spares: revision ties placed at %.1f %.1f um" [expr {$tie_x / double($dbu)}] [expr {$tie_y / double($dbu)}]]
