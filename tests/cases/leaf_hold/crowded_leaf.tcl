# A small leaf given two more sinks from its neighbour, past the fanout limit of 8
# expect: FAIL
set block [ord::get_db_block]
set small ""
set donor ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$small eq "" && $sinks == 7} {
    set small $net
  } elseif {$donor eq "" && $sinks == 8} {
    set donor $net
  }
}
set moved 0
foreach iterm [$donor getITerms] {
  if {[$iterm isOutputSignal] || $moved == 2} continue
  $iterm disconnect
  $iterm connect $small
  incr moved
}
