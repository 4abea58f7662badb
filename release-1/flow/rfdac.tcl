# RF DAC bank

# find the delay chains, their registers and the forwarded clock's buffer
set db [ord::get_db]
set chain_cells {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {u_rfdac_delay\.g_bit\\?\[\d+\\?\]\.} $name]} continue
  lappend chain_cells $inst
  if {[regexp {g_stage\\?\[0\\?\]\.u_delay$} $name]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    lappend registers [$driver getInst]
  }
}
set clock_buffer ""
foreach inst [$block getInsts] {
  if {[string match *u_rfdac_clk_buffer [$inst getName]]} {
    set clock_buffer $inst
  }
}
if {[llength $registers] != 14 || [llength $chain_cells] != 14 * 9 || $clock_buffer eq ""} {
  error "rfdac: found [llength $registers] registers, [llength $chain_cells] chain cells"
}

# The bank was timed alone with sg13g2_dfrbpq_1 registers, whose
# clock-to-output is part of its 40 ps margin, so fix that size.
set plain_register [$db findMaster sg13g2_dfrbpq_1]
foreach register $registers {
  if {[[$register getMaster] getName] ne "sg13g2_dfrbpq_1"} {
    $register swapMaster $plain_register
  }
}

# keep the bank from repair and scan
foreach inst [concat $registers $chain_cells [list $clock_buffer]] {
  $inst setDoNotTouch 1
}
set rfdac_registers [lmap inst $registers { $inst getName }]

# Fence the bank into the east strip beside its pads.
set pad_low 1e9
set pad_high -1e9
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_rfdac_} [$inst getName]]} {
    set box [$inst getBBox]
    set pad_low [expr {min($pad_low, [$box yMin])}]
    set pad_high [expr {max($pad_high, [$box yMax])}]
  }
}
set strip_right [$core xMax]
set strip_left [expr {$strip_right - int($east_strip * $dbu)}]
set region [odb::dbRegion_create $block rfdac_strip]
odb::dbBox_create $region $strip_left $pad_low $strip_right $pad_high
set group [odb::dbGroup_create $region rfdac_strip]
foreach inst [concat $registers $chain_cells [list $clock_buffer]] {
  $group addInst $inst
}
puts [format "rfdac: 14 registers, %d chain cells and the clock buffer fenced in x %.1f to %.1f, y %.1f to %.1f" \
  [llength $chain_cells] [expr {$strip_left / double($dbu)}] [expr {$strip_right / double($dbu)}] \
  [expr {$pad_low / double($dbu)}] [expr {$pad_high / double($dbu)}]]

# Place each bit as one row of abutted cells in front of its pad: the
# register, the delay chain and the pad driver, so that no bit has more
# wire than another. The cells are fixed; only the clock leaf joins later.
set site_width [expr {int(0.48 * $dbu)}]
set row_height [expr {int(3.78 * $dbu)}]
foreach register $registers {
  set cells [list $register]
  set net [[$register findITerm Q] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch] && [[$iterm getInst] getName] ne [$register getName]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [string match u_pad_* [$next getName]]} break
    lappend cells $next
    set net [[lindex [lmap term [$next getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
  }
  set pad [[lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getInst]
  set pad_box [$pad getBBox]
  set pad_middle [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set row [expr {($pad_middle - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set orient R0
  foreach core_row [$block getRows] {
    if {[lindex [$core_row getOrigin] 1] == $y} {
      set orient [$core_row getOrient]
    }
  }
  set x [$core xMax]
  foreach cell [lreverse $cells] {
    set x [expr {$x - [[$cell getMaster] getWidth]}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
  }
}
