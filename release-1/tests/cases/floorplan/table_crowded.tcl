# Capture buffer moved to 10 um from its neighbour, closing the channel
# expect: FAIL channels
foreach inst [$block getInsts] {
  if {[string match *u_capfb.u_macro [$inst getName]]} {
    set neighbour [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match *u_capref.u_macro [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$neighbour xMax] + 10 * $dbu}] $y
  }
}
