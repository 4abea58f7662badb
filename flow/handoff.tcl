# Hand-off views

source flow/setup.tcl

set handoff $::env(HANDOFF)
set step $::env(HANDOFF_STEP)
set final $::env(HANDOFF_FROM)
set work $out
file mkdir $handoff

# Corners by the cell library's name: cell, pad and memory views, then the
# factor on every extracted capacitance. The kit's extraction rules are
# nominal only, so max and min RC scale the nominal capacitance by 1.12
# and 0.88 and leave resistance as extracted, as sign-off does.
array set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}

# One corner's cell, pad and memory views. The cells' Liberty is the flow
# platform's, which sign-off reads too: the kit's later revision of it
# moves the slack of the same paths by up to 20 ps.
proc read_corner {corner {scene ""}} {
  global corners kit macros platform
  lassign $corners($corner) cells pads memories
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty {*}$option $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach macro $macros {
    read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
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
    # fillers alone number over 120,000.
    puts "handoff: netlists"
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} $handoff/$top.v
    write_verilog -include_pwr_gnd $handoff/${top}_power.v
  }

  parasitics {
    # Run this step in plain openroad, because the layout tool lacks
    # adjust_rc. openroad cannot read the layout tool's database, so it
    # reads the final DEF instead.
    set corner $::env(CORNER)
    set factor [lindex $corners($corner) 3]
    read_views
    read_def $final/$top.def

    # extract with the kit's nominal rules
    puts "handoff: extract $corner"
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # scale the capacitance to the corner
    puts "handoff: capacitance times $factor at $corner, resistance as extracted"
    if {$factor != 1.0} {
      adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    }
    write_spef $handoff/${top}_$corner.spef
  }

  constraints {
    # One corner in the session, with its parasitics, as sign-off times
    # each corner alone: at_mean_arrival then picks the register nearest
    # the mean arrival at this corner, the pin that sign-off picks. With
    # all corners loaded it would pick one pin for all of them. Run in
    # plain openroad on the final DEF, like sign-off.
    set corner $::env(CORNER)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach macro $macros {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_corner $corner
    read_def $final/$top.def
    read_spef $handoff/${top}_$corner.spef

    # Record each value that the helper returns while the SDC is read.
    source /opt/signoff/sdc.tcl
    rename at_mean_arrival helper_at_mean_arrival
    set resolved {}
    proc at_mean_arrival {clock} {
      global resolved
      set words [helper_at_mean_arrival $clock]
      set text {}
      foreach {option value} $words {
        if {$option eq "-reference_pin"} {
          lappend text $option "\[get_pins {[get_full_name $value]}\]"
        } elseif {$option eq "-clock"} {
          lappend text $option [get_name [get_clocks $value]]
        } else {
          lappend text $option $value
        }
      }
      dict set resolved $clock [join $text]
      return $words
    }
    # The SDC sources the helper again, which would replace the recording
    # procedure, so read a copy without that line.
    set source [open $sdc]
    set text [read $source]
    close $source
    set copy [open $work/func_resolve_$corner.sdc w]
    puts $copy [regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text {}]
    close $copy
    set ::clock_tree_built 1
    read_sdc $work/func_resolve_$corner.sdc
    if {![dict size $resolved]} {
      error "handoff: $sdc called no at_mean_arrival"
    }

    # Write each mode's SDC for this corner, with the helper's values in
    # place of its calls and the clocks propagated through the built tree.
    # bist.sdc reads func.sdc from its own folder: its copy reads this
    # corner's func SDC.
    foreach mode {func shift bist} {
      set source [open constraints/$mode.sdc]
      set text [read $source]
      close $source
      set lines {}
      foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl} $line]} {
          lappend lines "# at_mean_arrival resolved on the final layout at $corner"
          continue
        }
        if {[regexp {^\s*source\s.*\mfunc\.sdc\]?\s*$} $line]} {
          regsub {\mfunc\.sdc} $line func_$corner.sdc line
        } elseif {[regexp {^\s*source\s} $line]} {
          error "handoff: constraints/$mode.sdc sources a file this step does not write: $line"
        }
        while {[regexp {\{\*\}\[at_mean_arrival (\w+)\]} $line -> clock]} {
          regsub {\{\*\}\[at_mean_arrival \w+\]} $line [dict get $resolved $clock] line
        }
        if {[string match *at_mean_arrival* $line]} {
          error "handoff: constraints/$mode.sdc calls at_mean_arrival in a form this step does not resolve: $line"
        }
        lappend lines $line
      }

      # propagate the clocks after the last uncertainty line
      set last [lindex [lsearch -all -regexp $lines {^\s*set_clock_uncertainty}] end]
      if {$last ne ""} {
        set lines [linsert $lines [expr {$last + 1}] "" "# the layout's clock trees are built" "set_propagated_clock \[all_clocks\]"]
      }

      set lines [linsert $lines 1 "" "# Generated by flow/handoff.tcl from constraints/$mode.sdc and the final layout, for $corner."]
      set target [open $handoff/${mode}_$corner.sdc w]
      puts $target [join $lines \n]
      close $target
      puts "handoff: ${mode}_$corner.sdc written"
    }
    dict for {clock value} $resolved {
      puts "handoff: at_mean_arrival $clock at $corner = $value"
    }
  }

  model {
    set corner $::env(CORNER)
    read_corner $corner
    read_db $final/$top.odb

    # Drop the board's driving cell from the functional constraints. The
    # model would count it into every arc from the clock port, and the
    # model's own tables take the input slew instead.
    set functional [open $handoff/func_$corner.sdc]
    set filtered [open $work/model_$corner.sdc w]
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
    puts "handoff: $dropped set_driving_cell lines dropped"

    # Read the parasitics after the SDC, whose set_load would otherwise
    # leave the output nets timed on the load alone.
    set ::clock_tree_built 1
    read_sdc $work/model_$corner.sdc
    read_spef $handoff/${top}_$corner.spef

    puts "handoff: timing at $corner without driving cells"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_tns -digits 4

    # list the exceptions that the model leaves out
    set functional [open $work/model_$corner.sdc]
    set command ""
    foreach line [split [read $functional] \n] {
      append command [string trimright $line \\]
      if {[string index $line end] eq "\\"} continue
      if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\M} $command]
          && [regexp {\s-(to|through)\M} $command]} {
        puts "handoff: model drops [string trim $command]"
      }
      set command ""
    }
    close $functional

    puts "handoff: timing model $corner"
    write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
  }

  default {
    error "handoff: no step $step (views, parasitics, constraints or model)"
  }
}
