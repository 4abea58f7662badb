# Functional constraints with faults

# Read the functional constraints, then drop the SPI output budget and
# name a port that does not exist.
source constraints/func.sdc
unset_output_delay -clock spi_sclk [get_ports spi_miso]
set_input_delay -clock clk_core 1.0 [get_ports adc_dat]
