# RF DAC east strip timing at one corner

set corner $::env(CORNER)
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
array set io_corner {slow_1p08V_125C slow_1p08V_3p0V_125C fast_1p32V_m40C fast_1p32V_3p6V_m40C}

# read one corner alone
read_liberty $stdcell/sg13g2_stdcell_$corner.lib
read_liberty $io/sg13g2_io_$io_corner($corner).lib
read_verilog $::env(NETLIST)
link_design east_strip
read_sdc [file dirname [info script]]/east_strip.sdc

# estimate wires: chain cells abut, the last net runs to the pad's pin
set_load 0.003 [get_nets -hierarchical *chain*]
foreach pin [get_pins *u_pad/c2p] {
  set_load $::env(WIRE_PF) [get_nets -of_objects $pin]
}
set_load 0.02 [get_nets {clk_leaf clk_out}]

# report the worst slack by data edge
proc worst {delay edge} {
  set paths [find_timing_paths -path_delay $delay -${edge}_to [get_ports rfdac_data*] -group_path_count 1]
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
puts [format "WINDOW %s %s setup_rise %.3f setup_fall %.3f hold_rise %.3f hold_fall %.3f" \
  $corner $::env(CHAIN) [worst max rise] [worst max fall] [worst min rise] [worst min fall]]

if {[info exists ::env(REPORT)]} {
  report_checks -path_delay min_max -to [get_ports rfdac_data*] -format full_clock_expanded -digits 3
}
