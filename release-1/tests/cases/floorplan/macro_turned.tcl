# Turned table
# expect: FAIL orientation
foreach inst [$block getInsts] {
  if {[string match *u_table0.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
