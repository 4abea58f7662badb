#!/bin/bash
# RF DAC east strip: window slack of each candidate chain at both corners
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/flow/east_strip}
yosys=${YOSYS:-yosys}
sta=${STA:-sta}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# kind stages trim skewed driver scan, one chain a line
chains=${CHAINS:-$root/flow/east_strip/chains.txt}

elaborate() {
  local name=$1; shift
  "$yosys" -q -p "read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; read_slang $* $root/flow/east_strip/east_strip.sv --top east_strip; hierarchy -top east_strip; flatten; opt_clean; write_verilog -noattr $out/$name.v"
}

grep -v '^#' "$chains" | while read -r kind stages trim skewed driver scan; do
  name=chain_${kind}_${stages}_${trim}_${skewed}_${driver}_${scan}
  echo "east strip: $name" >&2
  elaborate "$name" -G KIND="$kind" -G STAGES="$stages" -G TRIM="$trim" -G SKEWED="$skewed" -G DRIVER="$driver" -G SCAN="$scan"
  for wire in 0.005 0.01 0.02; do
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
      CORNER=$corner CHAIN=$name WIRE_PF=$wire NETLIST=$out/$name.v \
        "$sta" -no_init -no_splash -exit "$root/flow/east_strip/east_strip.tcl" > "$out/$name.$corner.$wire.log" 2>&1
      line=$(grep '^WINDOW' "$out/$name.$corner.$wire.log") || { echo "east strip: no result in $out/$name.$corner.$wire.log" >&2; exit 1; }
      echo "$line wire $wire"
    done
  done
done | tee "$out/window.txt"
