# Cell in a macro halo
# expect: FAIL halo
foreach inst [$block getInsts] {
  if {[string match *u_bins.u_macro [$inst getName]]} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 5000}] [$box yMin]
    break
  }
}
