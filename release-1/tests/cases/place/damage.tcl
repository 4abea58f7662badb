# Placed design with a damaged supply and macro
# expect: every placement check fails once

source flow/setup.tcl
load_stage place
set block [ord::get_db_block]
read_sdc tests/cases/place/damaged.sdc

# turn a table and cut one cell's supply
foreach inst [$block getInsts] {
  if {[string match *u_table0.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

source flow/place_checks.tcl
