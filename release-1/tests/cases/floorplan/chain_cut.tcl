# Scan chain cut at its third flop
# expect: FAIL chains
set net [[[$block findInst u_scan_in_gate_2] findITerm X] getNet]
set count 0
while {$count < 3} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm Q] getNet]
  incr count
}
[$flop findITerm SCD] disconnect
