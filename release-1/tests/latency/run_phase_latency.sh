#!/bin/sh
# Phase latency test
set -e
cd "$(dirname "$0")/../.."

# add registers between the units (EXTRA_STAGES=2 must fail)
extra=${EXTRA_STAGES:-0}

# take a netlist and its cell models instead of the RTL when given
files=${PATH_FILES:-"rtl/precorrector.sv rtl/rf_synth.sv rtl/sine_table.sv"}
build=build/phase/latency_$extra

echo "phase latency: building the harness in $build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  -DEXTRA_STAGES="$extra" --top-module phase_latency_tb -Mdir "$build" \
  tests/latency/phase_latency_tb.sv tests/units/sram_port_model.sv $files \
  > "$build.log" 2>&1 || { cat "$build.log"; echo "FAIL (build)"; exit 1; }

echo "phase latency: running"
"$build/Vphase_latency_tb" > "$build/run.log"
grep -v '^- ' "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^PASS$'
