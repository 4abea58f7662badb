# Scan shift mode

# In test mode the clock muxes put every domain on the core clock, so
# shift has this one clock, slowed to 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Select test mode: every clock mux passes the core clock and rst_n
# drives every reset directly.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset inactive while it shifts, as the scan
# protocol requires, so that no flop of a chain is cleared mid-shift.
set_case_analysis 1 [get_ports rst_n]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# tester timing on every pin
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
