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
if {$timed in {droute eco eco_shift_fast eco_shift_slow final}} {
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

# Bound the skew of every clock to a tenth of its period, and take a
# clock with registers but no insertion delay as having no tree.
set failures 0
puts [format "clock report: %-11s %9s %9s %9s %9s %9s" clock registers "min (ns)" "max (ns)" "skew (ns)" "limit"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  # registers that this clock alone reaches, generated clocks apart
  set pins {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[lmap arriving [get_property $pin clocks] { get_name $arriving }] eq [list $name]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts [format "clock report: %-11s %9s   no registers; a forwarded or port clock" $name 0]
    continue
  }
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "clock report: $name FAIL: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    if {$early < $low} {
      set low $early
      set first [get_full_name $pin]
    }
    if {$late > $high} {
      set high $late
      set last [get_full_name $pin]
    }
  }
  set skew [expr {$high - $low}]
  set limit [expr {0.1 * [get_property $clock period]}]
  set verdict pass
  if {$high <= 0.0} {
    set verdict "FAIL: no tree"
  } elseif {$skew > $limit} {
    set verdict "FAIL: skew over the limit"
  }
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "clock report: %-11s %9d %9.3f %9.3f %9.3f %9.3f %s" $name [llength $pins] $low $high $skew $limit $verdict]
  puts "clock report:   earliest $first, latest $last"
}
if {$failures} {
  puts "clock report: FAIL, $failures clocks"
  exit 1
}
puts "clock report: pass at $corner"
