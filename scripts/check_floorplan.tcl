# Floorplan and scan targets

source flow/setup.tcl

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# apply a test case's damage, if one is given
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check floorplan: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check floorplan: PASS $name: $detail"
  } else {
    puts "check floorplan: FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set max_utilization 0.60
set halo 20.0
set channel 40.0
set chain_count 6
set top_signal_layer Metal5

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# collect macros, cells and scan flops
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization of cells and macros over the core
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $max_utilization}] \
  [format "%.1f%% of the core (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]

# macro count and orientation
set bad_orientation {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MX}} {
    lappend bad_orientation "[$macro getName] [$macro getOrient]"
  }
}
verdict macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros"
verdict orientation [expr {![llength $bad_orientation]}] \
  [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "every macro R0 or MX"}]

# halos: no standard cell within the halo of a macro
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {int($halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
verdict halo [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells: [lindex $intruders 0]" : "no cell within $halo um of a macro"}]

# Vertical channels: beside every macro, the next macro level with it or
# the core edge is at least the channel width away.
set narrow {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - [$core xMin]}]
  set right [expr {[$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMax] <= [$box xMin]} {
      set left [expr {min($left, [$box xMin] - [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other_box xMin] - [$box xMax])}]
    }
  }
  foreach side {left right} {
    if {[um [set $side]] < $channel} {
      lappend narrow [format "%s %s %.1f um" [$macro getName] $side [um [set $side]]]
    }
  }
}
verdict channels [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? [join $narrow ", "] : "at least $channel um beside every macro"}]

# Pin edges face the logic: in front of each macro's pin edge lies at
# least a channel before the next macro or the core edge.
set blocked {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set room [expr {[$box yMin] - [$core yMin]}]
  } else {
    set room [expr {[$core yMax] - [$box yMax]}]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    if {[$macro getOrient] eq "R0" && [$other_box yMax] <= [$box yMin]} {
      set room [expr {min($room, [$box yMin] - [$other_box yMax])}]
    } elseif {[$macro getOrient] ne "R0" && [$other_box yMin] >= [$box yMax]} {
      set room [expr {min($room, [$other_box yMin] - [$box yMax])}]
    }
  }
  if {[um $room] < 2 * $halo + $channel} {
    lappend blocked [format "%s %.1f um" [$macro getName] [um $room]]
  }
}
verdict pin_edges [expr {![llength $blocked]}] \
  [expr {[llength $blocked] ? [join $blocked ", "] : "every pin edge faces at least [expr {2 * $halo + $channel}] um of logic"}]

# pads on their sides
array set side_of {rfdac_ e adc_ s envdac_ w bb_ w}
set die [$block getDieArea]
set misplaced {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(.*)$} [$inst getName] -> port]} continue
  set side n
  foreach {prefix where} [array get side_of] {
    if {[string match $prefix* $port]} {
      set side $where
    }
  }
  set box [$inst getBBox]
  set found [expr {[$box xMax] == [$die xMax] - 140 * $dbu ? "e" : [$box xMin] == [$die xMin] + 140 * $dbu ? "w" : [$box yMin] == [$die yMin] + 140 * $dbu ? "s" : [$box yMax] == [$die yMax] - 140 * $dbu ? "n" : "?"}]
  if {$found ne $side} {
    lappend misplaced "$port on $found, not $side"
  }
}
verdict pad_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : "every signal pad on its side"}]

# scan chains: trace each from its scan input pad to the scan output mux,
# through the buffers and inverter pairs that repair puts on long nets
proc repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads [$output getNet] [expr {$inverted ^ $flip}]]
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}
proc root_net {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}

# The spare groups' flops stay off the chains; the scan check holds their
# ties.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    if {[string match spare_*_flop [$inst getName]]} {
      incr spare_flops
      continue
    }
    dict set scan_flops [$inst getName] 0
  }
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst u_scan_in_gate_$chain] findITerm X] getNet]
  set gate_inputs [lmap pin {A B} {root_net [[[$block findInst u_scan_in_gate_$chain] findITerm $pin] getNet]}]
  if {[lindex $gate_inputs 0] ne [[[$block findInst u_pad_adc_data_$chain] findITerm p2c] getNet]
      || [lindex $gate_inputs 1] ne $scan_enable} {
    lappend chain_faults "chain $chain does not start at adc_data\[$chain\] gated by scan_en"
  }
  set length 0
  set last ""
  set mux ""
  while {1} {
    set next ""
    foreach load [loads $net] {
      lassign $load iterm inverted
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set scan_load [expr {$pin eq "SCD" || ($pin eq "A1" && [string match u_scan_out_mux_* [$inst getName]])}]
      if {$scan_load && $inverted} {
        lappend chain_faults "chain $chain is inverted before [$inst getName]"
      }
      if {$pin eq "SCD"} {
        set next $inst
      } elseif {$scan_load} {
        set mux $inst
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      lappend chain_faults "chain $chain meets the spare flop $name"
      break
    }
    if {[dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name 1
    if {[root_net [[$next findITerm SCE] getNet]] ne $scan_enable} {
      lappend chain_faults "$name has its scan enable off scan_en"
    }
    incr length
    set last $name
    set net [[$next findITerm Q] getNet]
  }
  set pad_net [[[$block findInst u_pad_envdac_data_$chain] findITerm c2p] getNet]
  if {$mux eq "" || [root_net $pad_net] ne [[$mux findITerm X] getNet]} {
    lappend chain_faults "chain $chain does not reach envdac_data\[$chain\]"
  }
  if {[regexp {(^|\.)meta(\\?\[\d+\\?\])?(\$|$)} [lindex [split $last .] end]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  lappend chain_faults "$unchained scan flops are on no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 2} {
  lappend chain_faults "chain lengths differ by $spread"
}
verdict chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] ", "] : "$chain_count chains of $lengths flops, $spare_flops spare flops off them"}]

# RF DAC registers: plain, kept and fenced in the east strip
set rfdac_faults {}
foreach region [$block getRegions] {
  if {[$region getName] ne "rfdac_strip"} continue
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        lappend rfdac_faults "[$inst getName] outside the east strip"
      }
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend rfdac_faults "[$inst getName] is a scan flop"
      }
    }
  }
}
verdict rfdac_strip [expr {![llength $rfdac_faults]}] \
  [expr {[llength $rfdac_faults] ? [join [lrange $rfdac_faults 0 3] ", "] : "registers and chains plain and inside the east strip"}]

# routing layers: the flow's setting and any signal wire
set layer_faults {}
foreach script [glob flow/*.tcl] {
  set text [read [set file [open $script]]]
  close $file
  foreach {match range} [regexp -all -inline {set_routing_layers -signal (\S+)} $text] {
    if {[lindex [split $range -] end] ne $top_signal_layer} {
      lappend layer_faults "$script routes signals on $range"
    }
  }
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend layer_faults "[$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict routing_layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 3] ", "] : "signals on Metal2 to $top_signal_layer"}]

if {$failures} {
  error "check floorplan: $failures checks failed"
}
puts "check floorplan: all checks passed"
