# Hand-off views

source flow/setup.tcl

set handoff $::env(HANDOFF)
set step $::env(HANDOFF_STEP)
set final $build/final
file mkdir $handoff

# Corners by the cell library's name: cell, pad and memory views, then the
# resistance, coupling and ground factors on the extracted wires. The
# platform's rules hold one nominal model, so the slow and fast corners
# scale it by the median spread of the kit's own max and min OpenRCX decks
# against its nominal deck.
array set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.17 1.10 1.15}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0 1.0 1.0}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.83 0.90 0.85}
}

switch $step {
  views {
    read_db $final/$top.odb

    # Write the chip as one abstract. Every layer in use is blocked over
    # the die, so nothing can be routed across the chip.
    puts "handoff: abstract LEF"
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

    # Leave the fillers, corner cells and bond pads out of the logical
    # netlist. None has a logic function or a timing view, and the core
    # fillers alone number some 400,000.
    puts "handoff: netlists"
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} $handoff/$top.v
    write_verilog -include_pwr_gnd $handoff/${top}_power.v
  }

  parasitics {
    # Run this step in plain openroad, because the layout tool lacks
    # adjust_rc. openroad cannot read the layout tool's database, so it
    # reads the final DEF instead.
    set corner $::env(CORNER)
    lassign [lrange $corners($corner) 3 5] resistance coupling ground
    read_views
    read_def $final/$top.def

    # extract with the platform's rules
    puts "handoff: extract $corner"
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # scale to the corner's RC
    if {$corner ne "typ_1p20V_25C"} {
      adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
    }
    write_spef $handoff/${top}_$corner.spef
  }

  model {
    set corner $::env(CORNER)
    lassign $corners($corner) cells pads memories

    # read this corner alone
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach macro $macros {
      read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
    }
    read_db $final/$top.odb
    read_spef $handoff/${top}_$corner.spef

    # Drop the board's driving cell from the functional constraints. The
    # model would count it into every arc from the clock port, and the
    # model's own tables take the input slew instead.
    set functional [open $sdc]
    set filtered [open $out/func_$corner.sdc w]
    set dropped 0
    foreach line [split [read $functional] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
      } else {
        puts $filtered $line
      }
    }
    close $functional
    close $filtered
    puts "driving cell lines dropped: $dropped"

    set ::clock_tree_built 1
    read_sdc $out/func_$corner.sdc
    set_propagated_clock [all_clocks]

    puts "handoff: timing at $corner"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    puts "handoff: timing model $corner"
    write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
  }

  default {
    error "handoff: no step $step (views, parasitics or model)"
  }
}
