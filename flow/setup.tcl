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

# read the slow corner, macros last
proc read_libraries {} {
  global kit macros
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

# read the slow and fast corners, for hold repair behind the tree
proc read_corner_libraries {} {
  global kit macros
  define_corners slow fast
  foreach {corner cells pads memories} {
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach macro $macros {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib
    }
  }
}

# read one corner alone, as sign-off times it, so that a divided or
# forwarded clock keeps that corner's latency
proc read_one_corner {corner} {
  global kit macros
  array set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  lassign $views($corner) cells pads memories
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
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

# steps of the router that OpenROAD names otherwise
source $::env(PNR_HOOKS)

set sdc constraints/func.sdc
set threads $::env(THREADS)
set_thread_count $threads
