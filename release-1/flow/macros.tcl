# Macro placement

# find each macro by its unit: u_core.<unit>.u_macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set unit [lindex [split [$inst getName] .] end-1]
    set macro($unit) $inst
  }
}
foreach unit {u_table0 u_table1 u_bins u_refdelay u_envdelay u_capref u_capfb} {
  if {![info exists macro($unit)]} {
    error "macros: no macro found for $unit"
  }
}

proc macro_width {unit} {
  global macro dbu
  expr {double([[$macro($unit) getMaster] getWidth]) / $dbu}
}
proc macro_height {unit} {
  global macro dbu
  expr {double([[$macro($unit) getMaster] getHeight]) / $dbu}
}

# Place a macro by its lower-left corner in core coordinates. Pins lie on
# the lower edge in R0, so MX turns them to the upper edge.
proc put_macro {unit x y orientation} {
  global macro core_x core_y
  set location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
  place_macro -macro_name [$macro($unit) getName] -location $location -orientation $orientation
  $macro($unit) setPlacementStatus FIRM
  puts [format "macros: %-11s %-3s at %7.1f %7.1f" $unit $orientation {*}$location]
}

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Gaps between macro rows leave room for the logic that reads their pins,
# and every macro column keeps a vertical channel of at least 40 um.
set pin_gap 100.0
set capture_pin_gap 140.0
set table_channel 140.0
set table_east_channel 40.0

# capture buffers along the south edge, pins up toward the ADC FIFO
set capture_y $edge_strip
put_macro u_capfb $edge_strip $capture_y MX
put_macro u_capref [expr {$core_width - $east_strip - [macro_width u_capref]}] $capture_y MX

# reference delay and bins in a south-west row above them, pins up
# The capture pins face u_bins across the widest gap, since the ADC FIFO,
# the capture unit and the BIST buses all pass there.
set bins_row_y [expr {$capture_y + [macro_height u_capfb] + $capture_pin_gap}]
put_macro u_refdelay $edge_strip $bins_row_y MX
# The channel between them carries the capture, FIFO and BIST nets north
# across a row that Metal5 alone crosses, so it is wider than the least.
set bins_channel 100.0
set bins_x [expr {$edge_strip + [macro_width u_refdelay] + 2 * $halo + $bins_channel}]
put_macro u_bins $bins_x $bins_row_y MX

# envelope delay on the west side, pins up toward the envelope output
set envelope_y [expr {$bins_row_y + [macro_height u_refdelay] + $pin_gap}]
put_macro u_envdelay $edge_strip $envelope_y MX

# Tables on the east side: table1 (MX) below and table0 (R0) above a
# shared channel that holds the precorrector, both pin edges facing it.
# The east strip holds the RF DAC rows, so the tables stand a channel
# west of it: the precorrector's phase and the table buses reach the RF
# synthesizer below them that way as well as round their west side.
set table_x [expr {$core_width - $east_strip - $table_east_channel - [macro_width u_table1]}]
set table1_y [expr {$bins_row_y + [macro_height u_bins] + 2 * $pin_gap}]
put_macro u_table1 $table_x $table1_y MX
set table0_y [expr {$table1_y + [macro_height u_table1] + $table_channel}]
put_macro u_table0 $table_x $table0_y R0

if {$table0_y + [macro_height u_table0] > $core_height - $edge_strip} {
  error "macros: the tables run into the north strip"
}
