# Floorplan

source flow/setup.tcl

read_views
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan flops and the repairs after placement grow the cell area by about
# 12 and 15%, so the core is sized for the grown area at 52%.
set growth [expr {1.12 * 1.15}]
set utilization 0.52
set core_by_area [expr {sqrt(($cell_area * $growth + $macro_area) / $utilization)}]

# The pad ring needs 20 pads of 80 um and two 180 um corners a side, and
# 320 um of pad, bond pad and seal ring space on each edge.
set ring 320.0
set escape 40.0
set die_by_pads [expr {20 * 80.0 + 2 * 180.0 + 2 * 140.0}]
set core_by_pads [expr {$die_by_pads - 2 * ($ring + $escape)}]

# The capture buffers share the south row with a channel for the ADC FIFO.
# The east strip is wider, for a row of cells for each RF DAC bit.
set edge_strip 60.0
set east_strip 80.0
set halo 20.0
set capture_gap 300.0
set capture_width 0.0
foreach inst [$block getInsts] {
  if {[string match *.u_capref.* [$inst getName]]} {
    set capture_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  }
}
if {$capture_width == 0.0} {
  error "floorplan: no capture buffer macro found"
}
set core_by_macros [expr {2 * $capture_width + $edge_strip + $east_strip + $capture_gap}]

set core_side [expr {max($core_by_area, $core_by_pads, $core_by_macros)}]
set die_side [expr {int(ceil($core_side + 2 * ($ring + $escape)))}]
set margin [expr {$ring + $escape}]

# hold the outline fixed at RTL freeze
# The derivation above still runs, so a netlist that outgrows the frozen die
# stops here instead of moving the pad ring.
set frozen_die_side 2617
if {$die_side > $frozen_die_side} {
  error "floorplan: the netlist needs a $die_side um die, beyond the frozen $frozen_die_side um"
}
set die_side $frozen_die_side
puts [format "floorplan: cells %.0f um2 (grown %.0f), macros %.0f um2" \
  $cell_area [expr {$cell_area * $growth}] $macro_area]
puts [format "floorplan: core by area %.1f, by pads %.1f, by macro row %.1f um" \
  $core_by_area $core_by_pads $core_by_macros]
puts [format "floorplan: die %d um square, core %.1f um" $die_side [expr {$die_side - 2 * $margin}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pads.tcl
source flow/macros.tcl
source flow/rfdac.tcl

# Cut the rows under the macros and their halos, and block the halos too:
# the row cutter was seen to leave a row whole across a halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Split by hand the rows that the cutter left whole: their Metal1 rails
# would run across the macros and short to the macros' own Metal1.
set halo_boxes {}
foreach unit [array names macro] {
  set box [$macro($unit) getBBox]
  set margin [expr {int($halo * $dbu)}]
  lappend halo_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set split 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces [list [list [$row_box xMin] [$row_box xMax]]]
  foreach box $halo_boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 >= [$row_box yMax] || $y2 <= [$row_box yMin]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece start end
      if {$x2 <= $start || $x1 >= $end} {
        lappend kept $piece
        continue
      }
      if {$x1 > $start} {
        lappend kept [list $start [expr {$start + ($x1 - $start) / $site_width * $site_width}]]
      }
      if {$x2 < $end} {
        lappend kept [list [expr {$start + ($x2 - $start + $site_width - 1) / $site_width * $site_width}] $end]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$row_box xMin] [$row_box xMax]]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    set sites [expr {($end - $start) / $site_width}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_part[incr index] $site $start $y $orient HORIZONTAL $sites $site_width
  }
  incr split
}
puts "floorplan: $split rows split at macros by hand"
foreach unit [array names macro] {
  set box [$macro($unit) getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $halo, $core_x)}] \
    [expr {max([$box yMin] / double($dbu) - $halo, $core_y)}] \
    [expr {min([$box xMax] / double($dbu) + $halo, $core_x + $core_width)}] \
    [expr {min([$box yMax] / double($dbu) + $halo, $core_y + $core_height)}]]
}

# Limit the cell density at the lower west corner of the table column.
# The table buses turn north there beside the register file's read
# multiplexers, which the placer packs into the corner, and global
# routing overflowed on the Metal2 and Metal4 tracks round it.
set corner [$macro(u_table1) getBBox]
set corner_x [expr {[$corner xMin] / double($dbu) - $halo}]
set corner_y [expr {[$corner yMin] / double($dbu)}]
create_blockage -region [list [expr {$corner_x - 100}] [expr {$corner_y - 80}] $corner_x [expr {$corner_y + 60}]] \
  -max_density 45

source flow/scan_swap.tcl
source flow/grid.tcl

save_stage
