#!/usr/bin/env python3
"""Job file for a sequential proof of one unit, from its reset."""
import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: eqcheck_proof_job.py PROOF.json GOLDEN.v LIBERTY PREFIX")
settings = json.load(open(sys.argv[1]))
golden = sys.argv[2]
library = sys.argv[3]
prefix = sys.argv[4]
top = settings["top"]

print("input_paths:")
print(f"  - ['{golden}', '{golden}.boxes']")
print(f"  - ['in/netlist.v', '{golden}.boxes']")
print(f"verilog_design1_top: '{top}'")
print(f"verilog_design2_top: '{top}'")
print(f"liberty_files: ['{library}']")
# both designs from their reset, registers free, every output in every tick
print("mode: reset")
print(f"reset: {{{settings['reset']}: 0}}")
print("reset_cycles: 2")
print("golden_x: free")
print("coarse_cells: true")
print(f"clock: ['{settings['clock']}']")
# held inputs, such as the clock gates' test enable in functional mode
if settings.get("constants"):
    held = ", ".join(f"{port}: {value}" for port, value in settings["constants"].items())
    print(f"constants: {{{held}}}")
print("hints: ['in/stages']")
print("threads: 4")
print("budget_wall_s: 900")
print(f"report_json: {prefix}-report.json")
print(f"log_file: {prefix}.log")
print(f"trace_vcd: {prefix}.vcd")
