# Clock reconvergence credit of the timing model at the RF DAC bank
#
# HANDOFF=build/handoff CORNER=slow_1p08V_125C sta -no_init -no_splash -exit scripts/model_crpr.tcl
#
# Times the worst RF DAC setup (rfdac_data[6]) and hold (rfdac_data[10])
# paths of the corner's model in the shell netlist and SDC that
# scripts/handoff_try.tcl wrote in $HANDOFF/work, and prints each path with
# its clock reconvergence pessimism line. Compare that credit with the one
# in sign-off's timing/func/CORNER/setup.rpt and hold.rpt for the same
# endpoints (doc/handoff.rst, Timing model).
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
foreach file [list $handoff/argentite_chip_$corner.lib $handoff/work/shell_$corner.v $handoff/work/shell_$corner.sdc] {
  if {![file exists $file]} {
    puts "model crpr: $file is missing; run make handoff first"
    exit 1
  }
}
read_liberty $handoff/argentite_chip_$corner.lib
# the cells' views hold the board's driving cell that the SDC names
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_verilog $handoff/work/shell_$corner.v
link_design shell
read_sdc $handoff/work/shell_$corner.sdc
report_checks -to [get_ports {rfdac_data[6]}] -path_delay max -format full -digits 4
report_checks -to [get_ports {rfdac_data[10]}] -path_delay min -format full -digits 4
