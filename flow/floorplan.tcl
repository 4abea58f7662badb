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
set core_by_macros [expr {2 * 685.49 + $edge_strip + $east_strip + $capture_gap}]

set core_side [expr {max($core_by_area, $core_by_pads, $core_by_macros)}]
set die_side [expr {int(ceil($core_side + 2 * ($ring + $escape)))}]
set margin [expr {$ring + $escape}]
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
foreach unit [array names macro] {
  set box [$macro($unit) getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $halo, $core_x)}] \
    [expr {max([$box yMin] / double($dbu) - $halo, $core_y)}] \
    [expr {min([$box xMax] / double($dbu) + $halo, $core_x + $core_width)}] \
    [expr {min([$box yMax] / double($dbu) + $halo, $core_y + $core_height)}]]
}

source flow/scan_swap.tcl
source flow/grid.tcl

save_stage
