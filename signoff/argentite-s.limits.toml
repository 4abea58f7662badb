# Argentite-EXC-S, the pin-compatible derivative with single-port capture
# buffers, flat 80-pad chip in IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; this is the ceiling (twice the estimate)
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock: 100 MHz in function and memory BIST, 25 MHz in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# asynchronous interface clocks
[[timing.clock]]
name = "adc_dclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "bb_clk"
modes = ["func", "bist"]
period_ns = 40.69
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# clocks generated from the core clock and sent out
[[timing.clock]]
name = "rfdac_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_sclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "envdac_clk"
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_env"
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.3]
optional = true

# any other clock
[[timing.clock]]
name = "*"
modes = ["func", "shift", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# RF DAC bank, against the forwarded clock rfdac_clk at its pin
[[timing.port]]
name = "rfdac_data*"
modes = ["func", "bist"]
output_ns = [-0.5, 6.5]
against = "pin"
load_ff = 8000

# envelope DAC bank, against envdac_clk
[[timing.port]]
name = "envdac_data*"
modes = ["func", "bist"]
output_ns = [0.0, 32.0]
against = "pin"
load_ff = 8000

# ADC bank, against adc_dclk
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_ovr"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
against = "pin"
driver = "sg13g2_buf_4"

# baseband link, against bb_clk
[[timing.port]]
name = "bb_frame"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bb_i"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bb_q"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"
driver = "sg13g2_buf_4"

# SPI, against spi_sclk
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 50.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 50.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 50.0]
against = "pin"
load_ff = 8000

# scan shift at 25 MHz: tester timing on every pin
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board drivers and loads, clocks included
[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
load_ff = 8000

[[goal]]
figure = "bench_baseband_ksps"
min = 199.9

[[goal]]
figure = "bench_bist_cycles"
max = 25000

# outline from 52% core utilization with the derivative's macros: a die
# near 2,487 um square, at most 2,510 um
[[goal]]
figure = "die_area_um2"
max = 6300000
