# Hold slack at the sinks of small clk_core leaves, one mode at one corner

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

# apply a damaged case, for the test of this check
if {[info exists ::env(LEAF_CASE)]} {
  source $::env(LEAF_CASE)
}

# A metal change splices a spare flop into a leaf that has room for one
# more sink, the kit's fanout limit being 8, so list those leaves with the
# worst hold slack at their sinks' data and scan inputs.
set leaves 0
set over 0
set negative 0
set report [open $out/leaf_hold_$mode.txt w]
puts $report "# leaf sinks worst_hold_ns ($mode, $corner), written by scripts/leaf_hold.tcl"
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks > 8} {
    puts "leaf hold: FAIL: [$net getName] has $sinks sinks, over the fanout limit of 8"
    incr over
  }
  if {$sinks > 7} continue
  incr leaves
  set worst inf
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {D SCD SCE} {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
      if {$sta_pin eq ""} continue
      set slack [get_property $sta_pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst < 0} {
    puts [format "leaf hold: FAIL: %s misses hold by %.3f ns" [$net getName] $worst]
    incr negative
  }
  puts $report [format "%s %d %s" [$net getName] $sinks $worst]
}
close $report
puts "leaf hold: $leaves leaves of at most seven sinks, $mode at $corner, in $out/leaf_hold_$mode.txt"
if {$over || $negative} {
  puts "leaf hold: FAIL, $over leaves over the fanout limit, $negative with a hold miss"
  exit 1
}
puts "leaf hold: pass, $mode at $corner"
