# Pad ring

# Signal ports of each side in ring order: east and west from south to
# north, south and north from west to east. Supply pads are found by the
# side and position in their names and go between them.
set signal_order(e) {
  rfdac_data_0 rfdac_data_1 rfdac_data_2 rfdac_data_3 rfdac_data_4 rfdac_data_5 rfdac_data_6
  rfdac_clk
  rfdac_data_7 rfdac_data_8 rfdac_data_9 rfdac_data_10 rfdac_data_11 rfdac_data_12 rfdac_data_13
}
set signal_order(s) {
  adc_sclk
  adc_data_0 adc_data_1 adc_data_2 adc_data_3 adc_data_4 adc_data_5 adc_data_6
  adc_dclk
  adc_data_7 adc_data_8 adc_data_9 adc_data_10 adc_data_11 adc_data_12 adc_data_13
  adc_ovr
}
set signal_order(w) {
  envdac_data_0 envdac_data_1 envdac_data_2 envdac_data_3 envdac_data_4 envdac_data_5
  envdac_clk
  envdac_data_6 envdac_data_7 envdac_data_8 envdac_data_9 envdac_data_10 envdac_data_11
  bb_i bb_clk bb_q bb_frame
}
set signal_order(n) {
  test_mode scan_en rst_n clk_core spi_sclk spi_cs_n spi_mosi spi_miso irq tx_mute pa_fault
}

# find the supply pads by name: u_<supply>_<side><position>
foreach side {e s w n} {
  set supplies($side) {}
}
foreach inst [$block getInsts] {
  if {[regexp {^u_(vdd|vss|iovdd|iovss)_([eswn])(\d+)$} [$inst getName] -> supply side position]} {
    lappend supplies($side) [list $position [$inst getName]]
  }
}

# merge signal and supply pads into the order of each side
foreach side {e s w n} {
  set signals $signal_order($side)
  set order {}
  set taken 0
  foreach entry [lsort -integer -index 0 $supplies($side)] {
    lassign $entry position name
    while {[llength $order] < $position} {
      lappend order u_pad_[lindex $signals $taken]
      incr taken
    }
    lappend order $name
  }
  foreach signal [lrange $signals $taken end] {
    lappend order u_pad_$signal
  }
  if {[llength $order] != 20} {
    error "pads: side $side has [llength $order] pads, not 20"
  }
  foreach name $order {
    if {[$block findInst $name] eq "NULL"} {
      error "pads: $name is not in the netlist"
    }
  }
  set pad_order($side) $order
}

# join the pads' supply pins before the ring is abutted
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad rows 140 um inside the die: 70 um to the seal ring, 70 um of bond pad
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

place_pads -row IO_EAST $pad_order(e)
place_pads -row IO_SOUTH $pad_order(s)
place_pads -row IO_WEST $pad_order(w)
place_pads -row IO_NORTH $pad_order(n)

# corners and fillers; every gap gets a filler, so no supply pad abuts another
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads on the outer edge of each pad
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows

# Move the signal ports from TopMetal2 to Metal5 of their bond pads. The
# bond pad carries its pin from Metal2 to TopMetal2, and signals keep to
# Metal5 and below; the supply ports stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} continue
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
    incr moved
  }
}
puts "pads: $moved signal ports moved to Metal5 of their bond pads"
