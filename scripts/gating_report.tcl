# Gating-check slack of every clock gate, one mode at one corner

source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
read_one_corner $corner
read_db $build/final/$top.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_values
extract_for_timing $platform/rcx_patterns.rules
set block [ord::get_db_block]

# apply a damaged case, for the test of this report
if {[info exists ::env(GATING_CASE)]} {
  source $::env(GATING_CASE)
}

# The latch of each gate takes its enable before the rising edge at CLK,
# which Liberty states as a setup check on GATE; SCE is timed alike.
set report [open $out/gating_$mode.txt w]
puts $report "# gate gate_setup_ns sce_setup_ns ($mode, $corner), written by scripts/gating_report.tcl"
set gates 0
set failures 0
set worst inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set slacks {}
  foreach pin {GATE SCE} {
    set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
    if {![string is double -strict $slack]} {
      puts "gating report: FAIL: no setup check at [$inst getName]/$pin"
      incr failures
      set slack inf
    } elseif {$slack < 0} {
      puts [format "gating report: FAIL: %s/%s misses by %.3f ns" [$inst getName] $pin $slack]
      incr failures
    }
    lappend slacks $slack
  }
  set worst [expr {min($worst, [lindex $slacks 0])}]
  if {[lindex $slacks 0] == $worst} {
    set worst_gate [$inst getName]
  }
  puts $report [format "%s %s %s" [$inst getName] {*}$slacks]
}
close $report
if {$gates == 0} {
  puts "gating report: FAIL: no clock gate"
  exit 1
}
puts [format "gating report: %d gates, worst enable slack %.3f ns at %s, %s at %s" $gates $worst $worst_gate $mode $corner]
if {$failures} {
  puts "gating report: FAIL, $failures failures"
  exit 1
}
puts "gating report: pass, $mode at $corner"
