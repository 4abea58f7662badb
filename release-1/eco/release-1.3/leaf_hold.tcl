# Hold slack at the sinks of small clk_core leaves, one mode at one corner

source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
read_one_corner $corner
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_values
extract_for_timing $platform/rcx_patterns.rules
set block [ord::get_db_block]

# List the leaf nets that can take one more sink.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks <= 7} {
    lappend leaves $net
  }
}
puts "leaf hold: [llength $leaves] leaves of at most seven sinks, $mode at $corner"

# Take the worst hold slack over each sink's data and scan inputs.
set report [open $out/leaf_hold_$mode.txt w]
puts $report "# leaf sinks worst_hold_ns ($mode, $corner), written by eco/release-1.3/leaf_hold.tcl"
foreach net $leaves {
  set worst inf
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {D SCD SCE} {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
      if {$sta_pin eq ""} continue
      set slack [get_property $sta_pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  puts $report [format "%s %d %s" [$net getName] [expr {[llength [$net getITerms]] - 1}] $worst]
}
close $report
puts "leaf hold: wrote $out/leaf_hold_$mode.txt"
