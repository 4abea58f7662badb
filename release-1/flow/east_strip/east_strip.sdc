# RF DAC east strip

# core clock and its forwarded copy
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_generated_clock -name rfdac_clk -source [get_ports clk_core] -divide_by 1 [get_ports rfdac_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# converter window: data changes 0.5 to 3.5 ns after rfdac_clk rises at the pins
set_output_delay -clock rfdac_clk -max 6.5 [get_ports rfdac_data*]
set_output_delay -clock rfdac_clk -min -0.5 [get_ports rfdac_data*]

# sample bus stands in for the synthesizer's logic
set_input_delay -clock clk_core 2.0 [get_ports sample*]
set_false_path -from [get_ports rst_n]
