# Power grid

# join the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the two top metals, fed from the core supply pads, with
# rails on Metal1 and straps on TopMetal1 (vertical) and TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macros block Metal1 to Metal4 and bring VDD!, VDDARRAY! and VSS! up on
# Metal4 columns, so Metal5 straps run across each macro to cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name macro_grid -macro -cells $macros -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# The ring reaches the supply pads only on its TopMetal1 sides, east and
# west. Strap the core supply pads of the north and south sides to it by
# hand: VDD on TopMetal2 into the pad's TopMetal2 pin, which lies past the
# pad's VSS band, and VSS on TopMetal1 from the inner ring, with a via
# there, to the pad's VSS band next to the core.
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set strap_width [expr {int(10 * $dbu)}]
set ring_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
      && [[$via getBBox] dx] == int(10 * $dbu) && [[$via getBBox] dy] == int(10 * $dbu)} {
    set ring_via $via
  }
}
if {$ring_via eq ""} {
  error "grid: no TopMetal1 to TopMetal2 via of the ring found"
}

# TopMetal2 ring wire of a net on the north or south side
proc ring_wire {net side} {
  set found ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {$found eq "" || ($side eq "n" && [$box yMin] > [$found yMin]) || ($side eq "s" && [$box yMin] < [$found yMin])} {
        set found $box
      }
    }
  }
  return $found
}

# x of the strap: the pad's middle, moved clear of the straps of both nets on its layer
proc strap_x {pad_box nets layer half y1 y2} {
  global dbu
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set clearance [expr {int(4 * $dbu)}]
  foreach shift {0 -4 4 -8 8 -12 12 -16 16 -20 20 -24 24 -28 28} {
    set left [expr {$x + int($shift * $dbu) - $half - $clearance}]
    set right [expr {$x + int($shift * $dbu) + $half + $clearance}]
    set free 1
    foreach swire [concat {*}[lmap net $nets { $net getSWires }]] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "RING" || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $y1 - $clearance
            && [$box yMin] < $y2 + $clearance} {
          set free 0
        }
      }
    }
    if {$free} {
      return [expr {$x + int($shift * $dbu)}]
    }
  }
  error "grid: no room for a strap to [$pad_box xMin]"
}

set straps 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(vdd|vss)_([ns])\d+$} [$inst getName] -> supply side]} continue
  set net [$block findNet [string toupper $supply]]
  set other [$block findNet [expr {$supply eq "vdd" ? "VSS" : "VDD"}]]
  set ring [ring_wire $net $side]
  set pad_box [$inst getBBox]
  set half [expr {$strap_width / 2}]

  # pin bands in the pad: 140 to 158 um (VDD) and 160 to 178 um (VSS) from its outer edge
  if {$supply eq "vdd"} {
    set band {141.5 156.5}
    set layer $top_metal2
  } else {
    set band {160.0 178.0}
    set layer $top_metal1
  }
  lassign $band band_low band_high
  if {$side eq "n"} {
    set y1 [$ring yMin]
    set y2 [expr {[$pad_box yMax] - int($band_low * $dbu)}]
  } else {
    set y1 [expr {[$pad_box yMin] + int($band_low * $dbu)}]
    set y2 [$ring yMax]
  }
  set x [strap_x $pad_box [list $net $other] [$layer getName] $half $y1 $y2]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2 STRIPE
  if {$supply eq "vss"} {
    set ring_y [expr {([$ring yMin] + [$ring yMax]) / 2}]
    odb::dbSBox_create $swire $ring_via $x $ring_y STRIPE
  }
  incr straps
}

# The ring's own pad connection passed over the west VDD pad, whose place
# its VSS strap took, so give each east and west VDD pad without a strap a
# TopMetal2 strap of its own from the pad's TopMetal2 pin to the ring.
proc strap_y {pad_box nets half x1 x2} {
  global dbu
  set clearance [expr {int(4 * $dbu)}]
  set middle [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

  # lay it on a strap of the same net that passes in front of the pad
  foreach swire [[lindex $nets 0] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && abs($y - $middle) < int(28 * $dbu)} {
        return $y
      }
    }
  }
  foreach shift {0 -4 4 -8 8 -12 12 -16 16 -20 20 -24 24 -28 28} {
    set y [expr {$middle + int($shift * $dbu)}]
    set free 1
    foreach swire [concat {*}[lmap net $nets { $net getSWires }]] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        if {[$box yMax] > $y - $half - $clearance && [$box yMin] < $y + $half + $clearance
            && [$box xMax] > $x1 - $clearance && [$box xMin] < $x2 + $clearance} {
          set free 0
        }
      }
    }
    if {$free} {
      return $y
    }
  }
  error "grid: no room for a strap to [$pad_box yMin]"
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach inst [$block getInsts] {
  if {![regexp {^u_vdd_([ew])\d+$} [$inst getName] -> side]} continue
  set pad_box [$inst getBBox]
  set reached 0
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box xMax] > [$pad_box xMin]
          && [$box xMin] < [$pad_box xMax] && [$box yMax] > [$pad_box yMin] && [$box yMin] < [$pad_box yMax]} {
        set reached 1
      }
    }
  }
  if {$reached} continue

  # VDD ring wire on TopMetal1 along this side
  set ring ""
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {$ring eq "" || ($side eq "e" && [$box xMin] > [$ring xMin]) || ($side eq "w" && [$box xMin] < [$ring xMin])} {
        set ring $box
      }
    }
  }
  if {$side eq "w"} {
    set x1 [expr {[$pad_box xMin] + int(141.5 * $dbu)}]
    set x2 [$ring xMax]
  } else {
    set x1 [$ring xMin]
    set x2 [expr {[$pad_box xMax] - int(141.5 * $dbu)}]
  }
  set half [expr {$strap_width / 2}]
  set y [strap_y $pad_box [list $vdd $vss] $half $x1 $x2]
  set swire [odb::dbSWire_create $vdd ROUTED]
  odb::dbSBox_create $swire $top_metal2 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
  odb::dbSBox_create $swire $ring_via [expr {([$ring xMin] + [$ring xMax]) / 2}] $y STRIPE
  incr straps
}
puts "grid: $straps supply pads strapped to the ring by hand"
