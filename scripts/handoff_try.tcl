# Timing of the handed-off files

set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set view $::env(VIEW)
set kit $::env(KIT)
set top $::env(TOP)
set work $handoff/work

array set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $corners($corner) cells pads memories

# worst setup and hold slack of the paths from or to each port
proc port_slacks {file} {
  set result [open $file w]
  puts $result "worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $result "worst hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  set ports {}
  foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    lappend ports $port -from
  }
  foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    lappend ports $port -to
  }
  foreach {port side} $ports {
    set line "port $port"
    foreach delay {max min} {
      # one path per path group comes back, in the groups' order: a port
      # that ends paths in two groups (a register and a dangling pin under
      # a path delay) needs the least of them
      set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
      if {[llength $paths]} {
        set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        append line [format " %.4f" $slack]
      } else {
        append line " none"
      }
    }
    puts $result $line
  }

  # the slack at every endpoint of each input, for a comparison path by
  # path with sign-off's list, which gives a port's paths only in part
  foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    foreach delay {max min} side {setup hold} {
      foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 \
          -endpoint_path_count 1] {
        puts $result [format "end %s %s %s %.4f" $port $side [get_full_name [$path pin]] [get_property $path slack]]
      }
    }
  }
  close $result
}

if {$view eq "netlist"} {
  # the handed-off netlist with the views that sign-off reads
  set mode $::env(MODE)
  puts "handoff: netlist, Liberty, SPEF and ${mode}_$corner.sdc at $corner"
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  read_verilog $handoff/$top.v
  link_design $top
  read_sdc $handoff/${mode}_$corner.sdc
  read_spef $handoff/${top}_$corner.spef
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  set name [expr {$mode eq "func" ? "netlist_$corner" : "netlist_${mode}_$corner"}]
  if {$mode eq "func"} {
    port_slacks $work/$name.txt
  } else {
    set result [open $work/$name.txt w]
    puts $result "worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $result "worst hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    close $result
  }
  puts "handoff: $mode slacks at $corner in $work/$name.txt"
  exit
}

# The model alone: one instance of the chip's cell in a shell netlist,
# timed against the port constraints of the corner's func SDC. Inner clocks and pins
# are not in the model, so the envelope DAC clock is made on its port
# from clk_core, and the asynchronous inputs count from clk_core itself.
puts "handoff: timing model alone at $corner"
read_liberty $handoff/${top}_$corner.lib

# the cells' views hold the board's driving cell
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
set pins {}
foreach pin [get_lib_pins $top/*] {
  lappend pins [get_name $pin]
}
set shell [open $work/shell_$corner.v w]
puts $shell "module shell ("
set declarations {}
set connections {}
foreach bus {adc_data envdac_data rfdac_data} {
  set bits [lsearch -all -inline -glob $pins "$bus\\\[*"]
  set width [llength $bits]
  set direction [expr {$bus eq "adc_data" ? "input" : "output"}]
  lappend declarations "  $direction \[[expr {$width - 1}]:0\] $bus"
  lappend connections "    .$bus\($bus\)"
}
foreach pin $pins {
  if {[regexp {\[} $pin] || $pin in {adc_data envdac_data rfdac_data}} continue
  set direction [get_property [get_lib_pins $top/$pin] direction]
  if {$direction eq "internal"} continue
  lappend declarations "  $direction $pin"
  lappend connections "    .$pin\($pin\)"
}
puts $shell [join $declarations ",\n"]
puts $shell ");"
puts $shell "  $top chip ("
puts $shell [join $connections ",\n"]
puts $shell "  );"
puts $shell "endmodule"
close $shell
read_verilog $work/shell_$corner.v
link_design shell

set source [open $handoff/func_$corner.sdc]
set text [read $source]
close $source
regsub {create_generated_clock -name clk_env[^\n]*\n[^\n]*\n} $text {} text
regsub {create_generated_clock -name envdac_clk[^\n]*\n[^\n]*} $text \
  {create_generated_clock -name envdac_clk -source [get_ports clk_core] -divide_by 8 [get_ports envdac_clk]} text
regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
set copy [open $work/shell_$corner.sdc w]
puts $copy $text
close $copy
read_sdc $work/shell_$corner.sdc
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
port_slacks $work/model_$corner.txt

# note each clock output that no arc of the model reaches
set result [open $work/model_$corner.txt a]
foreach clock {rfdac_clk envdac_clk adc_sclk} {
  if {![llength [get_timing_edges -to [get_pins chip/$clock]]]} {
    puts $result "noarc $clock"
  }
}
close $result
puts "handoff: model slacks at $corner in $work/model_$corner.txt"
