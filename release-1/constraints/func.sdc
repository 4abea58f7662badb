# Functional mode

# core clock
create_clock -name clk_core -period 10.0 [get_ports clk_core]

# The envelope clock is defined on the buffer after the divider register,
# because a generated clock on a register's own output stops the tree builder.
create_generated_clock -name clk_env -source [get_ports clk_core] -divide_by 8 \
  [get_pins -hierarchical *u_clk_env_buffer/X]

# forwarded clocks, defined on their output ports
create_generated_clock -name rfdac_clk -source [get_ports clk_core] -divide_by 1 \
  [get_ports rfdac_clk]
create_generated_clock -name envdac_clk -source [get_pins -hierarchical *u_clk_env_buffer/X] \
  -master_clock clk_env -divide_by 1 [get_ports envdac_clk]
create_generated_clock -name adc_sclk -source [get_ports clk_core] -divide_by 2 \
  [get_ports adc_sclk]

# interface clocks, asynchronous to the core
create_clock -name adc_dclk -period 20.0 [get_ports adc_dclk]
create_clock -name bb_clk -period 40.69 [get_ports bb_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls in operation: the clock muxes then pass the
# functional clocks and the reset synchronizers drive every reset.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation.
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

source /opt/signoff/sdc.tcl

# RF DAC bank: data changes 0.5 to 3.5 ns after rfdac_clk at the pins
set rfdac_data [get_ports {rfdac_data[*]}]
set_output_delay -clock rfdac_clk -max 6.5 $rfdac_data
set_output_delay -clock rfdac_clk -min -0.5 $rfdac_data

# envelope DAC bank
set envdac_data [get_ports {envdac_data[*]}]
set_output_delay -clock envdac_clk -max 32.0 $envdac_data
set_output_delay -clock envdac_clk -min 0.0 $envdac_data

# ADC bank
set adc_inputs [get_ports {adc_data[*] adc_ovr}]
set_input_delay -clock adc_dclk -max 9.0 $adc_inputs
set_input_delay -clock adc_dclk -min 0.0 $adc_inputs

# baseband link
set link_inputs [get_ports {bb_frame bb_i bb_q}]
set_input_delay -clock bb_clk -max 16.0 $link_inputs
set_input_delay -clock bb_clk -min 0.0 $link_inputs

# SPI
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 50.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# The interrupt is a level that the host reads asynchronously, so it is
# bounded to one core cycle, pad included, and has no hold check.
set_max_delay 10.0 -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# The reset, mute and fault inputs are asynchronous and enter through
# synchronizers, so they are bounded to one core cycle and get no hold check.
set async_inputs [get_ports {rst_n tx_mute pa_fault}]
set_input_delay {*}[at_mean_arrival clk_core] 0.0 $async_inputs
set_max_delay 10.0 -from $async_inputs
set_false_path -hold -from $async_inputs

# The link FIFO crosses on Gray pointers and held words, bounded to one
# core cycle so that pointer bits arrive within one capture edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks bb_clk] -to [get_clocks clk_core]
# The read pointer returns to the link side the same way.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks bb_clk]
# Synchronizers take the link crossing, so it has no hold check.
set_false_path -hold -from [get_clocks bb_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks bb_clk]

# The ADC FIFO crosses like the link FIFO, bounded to one core cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks clk_core]
# The read pointer returns to the ADC side the same way.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_dclk]
# Synchronizers take the ADC crossing, so it has no hold check.
set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_dclk]

# SPI requests cross by a toggle through synchronizers with held words,
# bounded to one core cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
# The acknowledge toggle and read word return the same way.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
# Synchronizers take the SPI crossing, so it has no hold check.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
