# Clock skew and insertion delay per clock

source flow/setup.tcl

set corner $::env(CORNER)
set timed $::env(TIMED_STAGE)
read_one_corner $corner
read_db $build/$timed/$top.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
if {$timed in {droute eco_skew eco eco_shift_fast eco_shift_slow eco_setup final}} {
  extract_for_timing $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# apply a damaged case, for the test of this report
if {[info exists ::env(CLOCK_CASE)]} {
  source $::env(CLOCK_CASE)
}

# Report the tree's own spread, without the derates of the constraints.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Skew limit among the registers that the tree balances, from the hold
# margin of a direct scan link less the derates on the unshared tree
# (specification, section Clocks and modes).
set limit [dict get {slow 0.30 fast 0.10} $corner]

# Sinks clocked apart on purpose, found by query. The divider of clk_env
# drives that clock's branch, so the tree builder clocks it early by the
# branch's delay. The RF DAC bank hangs on its own trunk with the
# forwarded clock's buffer, placed for the data window at the pins.
set apart {}
set divider_input [get_pins -of_objects [get_cells -hierarchical *u_clk_env_buffer] -filter "direction == input"]

# Walk back from the branch buffer through any buffers that the tree
# builder put on the divider's output, to the divider register.
for {set level 0} {$level < 8 && [llength $divider_input]} {incr level} {
  set drivers [get_pins -of_objects [get_nets -of_objects $divider_input] -filter "direction == output"]
  set divider_input {}
  foreach driver $drivers {
    set cell [get_cells -of_objects $driver]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
    foreach pin $clock_pins {
      dict set apart [get_full_name $pin] "divider of clk_env, early by the delay of the clk_env branch"
    }
    if {![llength $clock_pins]} {
      set divider_input [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
}
foreach net [get_nets -quiet {rfdac_clock_leaf_*}] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    dict set apart [get_full_name $pin] "RF DAC bank on its own trunk beside the forwarded clock"
  }
}
set failures 0
if {[dict size $apart] != 15} {
  puts "clock report: FAIL: [dict size $apart] sinks clocked apart found, not the divider and 14 RF DAC registers"
  incr failures
}

puts [format "clock report: %-11s %9s %9s %9s %9s %9s" clock registers "min (ns)" "max (ns)" "skew (ns)" "limit"]
set listed {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  # registers that this clock alone reaches, generated clocks apart
  set pins {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[lmap arriving [get_property $pin clocks] { get_name $arriving }] ne [list $name]} continue
    if {[dict exists $apart [get_full_name $pin]]} {
      lappend listed [list $name $pin]
      continue
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    puts [format "clock report: %-11s %9s   no registers; a forwarded or port clock" $name 0]
    continue
  }

  # Take the spread of early and of late arrivals apart: the two differ
  # on every register alike, by the pads' and cells' ranges of pin load.
  set early_low 1e9
  set early_high -1e9
  set late_low 1e9
  set late_high -1e9
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "clock report: $name FAIL: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set early_low [expr {min($early_low, $early)}]
    set early_high [expr {max($early_high, $early)}]
    if {$late < $late_low} {
      set late_low $late
      set first [get_full_name $pin]
    }
    if {$late > $late_high} {
      set late_high $late
      set last [get_full_name $pin]
    }
  }
  set skew [expr {max($late_high - $late_low, $early_high - $early_low)}]
  set verdict pass
  if {$late_high <= 0.0} {
    set verdict "FAIL: no tree"
  } elseif {$skew > $limit} {
    set verdict "FAIL: skew over the limit"
  }
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "clock report: %-11s %9d %9.3f %9.3f %9.3f %9.3f %s" $name [llength $pins] $late_low $late_high $skew $limit $verdict]
  puts "clock report:   earliest $first, latest $last"
  set range($name) [list $late_low $late_high]
}

# list the sinks clocked apart against their clock's balanced range
foreach entry $listed {
  lassign $entry name pin
  set late [get_property $pin arrival_max_rise]
  lassign $range($name) low high
  set offset [expr {$late < $low ? $late - $low : ($late > $high ? $late - $high : 0.0)}]
  puts [format "clock report:   apart %-44s %7.3f ns (%+.3f) %s" [get_full_name $pin] $late $offset [dict get $apart [get_full_name $pin]]]
}

# Report the registers behind each clock gate as a group of their own,
# found by walking the gate's tree down to the register clock pins, with
# the gate's distance from their centre. A gate stands near that centre,
# so that only the leaf buffers below it switch with it.
set gate_distance_limit 30.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc dict_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}
# A centre inside a macro or a placement blockage lies that far from
# any place where the gate can stand: the distance counts beyond it.
set keep_out {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set area [$blockage getBBox]
  lappend keep_out [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set area [$macro getBBox]
    lappend keep_out [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
}
proc nearest_legal {x y} {
  global keep_out
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach area $keep_out {
      lassign $area x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $choices] 0] - x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}
set gated_count {}
set gated_low {}
set gated_high {}
puts [format "clock report: %-56s %6s %8s %8s %9s" "gate" sinks "min (ns)" "max (ns)" "off (um)"]
puts "clock report: off is the distance from the sinks' centre beyond any macro or blockage around it"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set low 1e9
  set high -1e9
  set sinks [gated_sinks $net]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      puts "clock report: FAIL: no arrival at [get_full_name $pin] behind [$inst getName]"
      incr failures
      continue
    }
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      dict incr gated_count $clock_name
      dict set gated_low $clock_name [expr {min([dict_or $gated_low $clock_name 1e9], $late)}]
      dict set gated_high $clock_name [expr {max([dict_or $gated_high $clock_name -1e9], $late)}]
    }
  }
  if {![llength $sinks]} {
    puts "clock report: FAIL: gate [$inst getName] clocks nothing"
    incr failures
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {$sum_x / double([llength $sinks])}]
  set centre_y [expr {$sum_y / double([llength $sinks])}]
  lassign [nearest_legal $centre_x $centre_y] legal_x legal_y
  set depth [expr {hypot($legal_x - $centre_x, $legal_y - $centre_y)}]
  set off [expr {max(0.0, hypot(([$box xMin] + [$box xMax]) / 2 - $centre_x, \
    ([$box yMin] + [$box yMax]) / 2 - $centre_y) - $depth) / $dbu}]
  set verdict ""
  if {$off > $gate_distance_limit} {
    set verdict " FAIL: farther than $gate_distance_limit um from its sinks' centre"
    incr failures
  }
  puts [format "clock report: %-56s %6d %8.3f %8.3f %9.1f%s" [$inst getName] [llength $sinks] $low $high $off $verdict]
}
dict for {clock_name count} $gated_count {
  set low [dict get $gated_low $clock_name]
  set high [dict get $gated_high $clock_name]
  set balanced ""
  if {[info exists range($clock_name)]} {
    set balanced [format ", all %s registers %.3f to %.3f ns" $clock_name {*}$range($clock_name)]
  }
  puts [format "clock report: gated %-11s %6d sinks, %.3f to %.3f ns, skew %.3f%s" $clock_name $count $low $high \
    [expr {$high - $low}] $balanced]
}

# list the sinks of a leaf that an ECO changed, against the clock's range
if {[info exists ::env(CLOCK_LEAF)] && $::env(CLOCK_LEAF) ne ""} {
  set leaf [get_nets -quiet $::env(CLOCK_LEAF)]
  if {$leaf eq ""} {
    puts "clock report: FAIL: no leaf net $::env(CLOCK_LEAF)"
    incr failures
  } else {
    set sinks [get_pins -of_objects $leaf -filter "direction == input"]
    puts "clock report: changed leaf $::env(CLOCK_LEAF), [llength $sinks] sinks"
    foreach pin $sinks {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      puts [format "clock report:   leaf sink %-52s %7.3f / %7.3f ns" [get_full_name $pin] $early $late]
    }
  }
}

if {$failures} {
  puts "clock report: FAIL, $failures failures"
  exit 1
}
puts "clock report: pass at $corner"
