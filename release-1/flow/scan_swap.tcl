# Scan flop swap

# Swap every flip-flop for its scan twin, but the RF DAC registers, whose
# outputs go straight to the pads and which the scan flop's slower
# clock-to-output would push out of the converter's window.
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The scan twin has two more pins, which swapMaster refuses, so build a
# new instance, move the connections over and take the old name.
proc swap_for_scan {inst twin} {
  global block
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan rename $name
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} continue
  if {[$inst isDoNotTouch]} {
    incr kept
    continue
  }
  swap_for_scan $inst [$db findMaster $scan_twin($master)]
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left plain"
if {$kept != 14} {
  error "scan swap: expected the 14 RF DAC registers to stay plain, found $kept"
}
