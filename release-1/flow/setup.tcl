# Libraries and settings

set kit $::env(KIT)
set top $::env(TOP)
set build $::env(BUILD)
set stage $::env(STAGE)
set out $build/$stage
file mkdir $out

set macros $::env(MACROS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the technology, cells and pads from the kit's flow platform, whose
# LEFs sign-off reads too; its tech LEF names the generated vias otherwise.
proc read_views {} {
  global kit platform macros
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_libraries
}

# Read the cells' Liberty from the kit's flow platform, as sign-off does.
# Its copy (0.1.3) differs from the kit's own (0.1.4) in pin capacitance
# and tables, which moved the longest paths at the fast corner by 0.2 ns.

# read the slow corner, macros last
proc read_libraries {} {
  global kit macros platform
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

# read the slow and fast corners, for hold repair behind the tree
proc read_corner_libraries {} {
  global kit macros platform
  define_corners slow fast
  foreach {corner cells pads memories} {
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach macro $macros {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib
    }
  }
}

# read one corner alone, as sign-off times it, so that a divided or
# forwarded clock keeps that corner's latency
proc read_one_corner {corner} {
  global kit macros platform
  array set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  lassign $views($corner) cells pads memories
  set ::rc_corner $corner
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
}

# wire values of the kit's flow
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# save a stage as database and DEF
proc save_stage {} {
  global out top
  write_db $out/$top.odb
  write_def $out/$top.def
  write_verilog $out/$top.v
}

# read the stage before from its database
proc load_stage {previous {corners slow}} {
  global build top
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db $build/$previous/$top.odb
}

# Signals stay on Metal2 to Metal5, the grid's straps above. Crowding
# Metal2 slows detailed routing, so it keeps the most room free.
proc set_routing_values {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Read the nets between ports and pads as bare nets, with the pads' pin
# loads alone. They have no routed wire, only the overlapping port, pad and
# bond pad pins, and sign-off's extraction gives them no metal.
proc bare_port_nets {} {
  global out top
  set block [ord::get_db_block]
  set file $out/port_nets.[pid].spef
  set spef [open $file w]
  puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} continue
    set name [$net getName]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "I" : "O"}]
    puts $spef "*D_NET $name 0\n*CONN\n*P $name $direction"
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
      puts $spef "*I [lindex $pins end] I"
    }
    puts $spef "*RES"
    set index 0
    foreach pin $pins {
      puts $spef "[incr index] $name $pin 0.001"
    }
    puts $spef "*END\n"
    incr count
  }
  close $spef
  read_spef $file
  file delete $file
  puts "port nets: $count read bare"
  return $count
}

# Scale the kit's nominal extraction rules to the corner that is loaded
# alone: capacitance times 1.12 at slow (max RC) and 0.88 at fast (min RC),
# resistance as it is, as sign-off reads its corners.
proc corner_rules {rules} {
  global out
  if {![info exists ::rc_corner]} {
    return $rules
  }
  set factor [dict get {slow 1.12 fast 0.88} $::rc_corner]
  set scaled $out/rcx_$::rc_corner.rules
  set source [open $rules]
  set target [open $scaled w]
  set resistance 0
  while {[gets $source line] >= 0} {
    if {[string match "Metal *" $line]} {
      set resistance [expr {[lindex $line 2] eq "RESOVER"}]
    } elseif {!$resistance && [regexp {^[0-9.]+ [-0-9.e+]+ [-0-9.e+]+ [-0-9.e+]+$} $line]} {
      lassign $line distance coupling fringe unit
      set line "$distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $unit"
    }
    puts $target $line
  }
  close $source
  close $target
  return $scaled
}

# steps of the router that OpenROAD names otherwise
source $::env(PNR_HOOKS)

set sdc constraints/func.sdc
set threads $::env(THREADS)
set_thread_count $threads
