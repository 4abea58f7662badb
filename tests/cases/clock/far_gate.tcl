# A clock gate moved 200 um east of the registers it clocks
# expect: FAIL: farther than
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_rate_loop.u_integ_gate.u_gate [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 200 * [$block getDbUnitsPerMicron]}] $y
  }
}
