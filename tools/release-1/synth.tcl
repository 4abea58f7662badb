# Synthesis of the chip

set out $::env(SYNTH_DIR)
set top $::env(TOP)
file mkdir $out

set_thread_count $::env(THREADS)

# read cells, pads and macros, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Pads would otherwise serve as buffers.
set_dont_use {sg13g2_IOPad* sg13g2_sighold}

# keep register names for the rtl check and for probes
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep units apart for the cell count, optimising across them
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The RF DAC data leave through fixed delay chains and are timed in layout
# against the forwarded clock, pad delay included. With ideal clocks they
# seem to miss by that delay, which would relax the whole core clock.
set_false_path -to [get_ports {rfdac_data[*]}]

# Keep every signal pad, scan_en's too, which only the scan chains read.
set_dont_touch [get_cells {u_pad_*}]

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.txt

report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
