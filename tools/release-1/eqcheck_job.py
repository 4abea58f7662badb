#!/usr/bin/env python3
"""Job file for the equivalence check of the placed netlist."""
import os
import sys

folder = sys.argv[1]
top = os.environ["TOP"]
libs = os.environ["SYNTH_LIBS"].split()
clocks = ["clk_core", "adc_dclk", "bb_clk", "spi_sclk"]
layout_only = ["sg13g2_Corner", "bondpad_70x70", "sg13g2_Filler200", "sg13g2_Filler400",
               "sg13g2_Filler1000", "sg13g2_Filler2000", "sg13g2_Filler4000", "sg13g2_Filler10000"]


def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


print("input_paths:")
print("  - ['in/reference.v', 'in/reference.v.boxes']")
print("  - ['in/netlist.v', 'in/reference.v.boxes']")
print(f"verilog_design1_top: '{top}'")
print(f"verilog_design2_top: '{top}'")
print(f"liberty_files: {listed(libs)}")
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print(f"clock: {listed(clocks)}")
# several clocks: glitches and crossings are left to sign-off's crossing check
print("control_rule: off")
# scan is compared in functional mode
print("constants: {scan_en: 0}")
print(f"ignored_cells: {listed(layout_only)}")
print("hints: ['in/stages']")
print(f"threads: {os.environ.get('THREADS', '8')}")
print("budget_wall_s: 1800")
print("report_json: report.json")
print("log_file: eqcheck.log")
