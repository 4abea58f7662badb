# Table moved against its neighbour, closing the vertical channel
# expect: FAIL channels
foreach inst [$block getInsts] {
  if {[string match *u_capref.u_macro [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 280000}] $y
  }
}
