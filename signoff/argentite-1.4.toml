# Argentite-EXC sign-off: release 1.4, a metal-only ECO
include = "signoff/argentite.limits.toml"
design = "build/line-1/design-1.4.json"
patience = 4

# the release line's build folder; a trial layout is judged with -D layout=FOLDER
[vars]
layout = "release-1/build/release-1.4/flow"

[files]
synth = "$layout/synth/argentite_chip.v"
def = "$layout/final/argentite_chip.def"
gds = "$layout/final/argentite_chip.gds"

# Each rail is fed where a core supply pad meets its strap from the core
# ring: on TopMetal2 for VDD, and on TopMetal2 (east and west) or TopMetal1
# (north and south) for VSS.
[power]
sources.VDD = [["TopMetal2", 862.0, 2316.25], ["TopMetal2", 1153.0, 2316.25], ["TopMetal2", 1929.0, 2316.25],
  ["TopMetal2", 377.0, 300.75], ["TopMetal2", 300.75, 1850.68]]
sources.VSS = [["TopMetal1", 959.0, 2307.0], ["TopMetal1", 1258.0, 2307.0], ["TopMetal2", 2307.0, 2226.655],
  ["TopMetal1", 474.0, 310.0], ["TopMetal2", 310.0, 1741.655]]

# The kit's cell views with the pad cells and bond pads added, which a
# routed DEF of a padded chip needs beside the cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[mode]]
name = "func"
sdc = ["release-1/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["release-1/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["release-1/constraints/bist.sdc"]

# The macros' models are the kit's behavioural cores inside the
# testbench's wrappers, which can hold one read bit stuck for the BIST
# fault runs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["release-1/tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["release-1/tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["release-1/tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["release-1/tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["release-1/tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The 30 mA output pads drive the board's 8 pF, above the 2.6 pF and 1.2 ns
# that their Liberty states, while their delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_rfdac_*/pad", "u_pad_envdac_*/pad", "u_pad_adc_sclk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "outside pins of the output pads into the board load of 8 pF, within the range of the pads' delay tables"

# scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "six scan chains are swapped and stitched after placement; scan out shares envdac_data[5:0] through a mux on scan_en"

# the pads' own Liberty beside the kit's cells, at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pa_fault", "tx_mute"]
to = ["u_core.u_output_control.u_pin_sync.meta"]
reason = "mute and fault pins are asynchronous to the core and pass a two-flop synchronizer before output control reads them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.wr_gray", "u_core.u_link_fifo.rd_gray", "u_core.u_adc_fifo.wr_gray", "u_core.u_adc_fifo.rd_gray"]
reason = "FIFO pointers in Gray code change one bit per push or pop and cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_reg_file.ack_toggle"]
reason = "SPI request and acknowledge toggles change once per access and cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.overflow", "u_core.u_adc_capture.overflow"]
reason = "sticky overflow levels stay set until their domain's reset and cross through two-flop synchronizers into the status register"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
to = ["u_core.u_reg_file.held_write", "u_core.u_reg_file.held_addr", "u_core.u_reg_file.data_word"]
reason = "SPI command, address and write word are held from before the request toggle changes until the next frame, and the core takes them on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.data_word"]
to = ["u_core.u_spi_slave.shift"]
reason = "the read word is held from before the acknowledge toggle changes, and the SPI side loads it only once its synchronized acknowledge matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.g_word[*].word_q", "u_core.u_adc_fifo.g_word[*].word_q"]
reason = "FIFO words are written before the Gray write pointer that shows them, and are read only while the synchronized pointer does"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI domain has no reset synchronizer because spi_sclk runs only inside frames and the frame logic is also held by spi_cs_n high, so rst_n is released while spi_sclk is idle when the host keeps to the frame protocol; a frame that rst_n releases midway writes nothing (bench run spi_edges)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset pin reaches every domain through its own reset synchronizer, asserted at once and released on the second edge"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.cfg_link_reset", "u_core.u_reg_file.cfg_fb_reset"]
reason = "link and feedback soft reset levels from the register map enter the reset synchronizers of their domains, like the reset pin"

# code that no input reaches
[[coverage.exclude]]
module = "mbist_ctrl"
text = ["default: begin"]
reason = "the six states use codes 0 to 5 of three bits, and no input leads to codes 6 or 7"

[[coverage.exclude]]
module = "update_engine"
text = ["default: begin"]
reason = "the fourteen states use codes 0 to 13 of four bits, and no input leads to codes 14 or 15"

# The kit's extra rules run in every whole run (about 70 minutes beside
# the main deck on this die; they once found the metal fill's squares too
# close, see flow/fill.py). The release bars leave them out above 10,000
# cells, so the whole run before a release is the one that judges them.
[decks]
extra_rules = true

# Release 1.4 changes metal and vias alone on release 1.3's layout. Five
# spare flops take the demodulator's settling count and join clk_core
# leaves.
[frozen]
start = "release-1/build/release-1.3/flow/final/argentite_chip.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c01_r03_flop", "spare_e35_flop", "spare_c02_r02_flop", "spare_e27_flop", "spare_e30_flop"]
reason = "the spare flops that become the settling count join clk_core leaf nets as new sinks; no clock cell is added, moved or resized"
