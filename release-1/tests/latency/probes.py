#!/usr/bin/env python3
"""Write the latency harness's probes for the RTL or for a netlist"""

import re
import sys

# The RF synthesizer reads phase bits 15 to 0 alone, and synthesis drops
# the register bits above them, so only those are compared.
PROBES = [("phase", "u_core.u_precorrector.out_phase", 16), ("sample", "u_core.u_rf_synth.out_sample", 14)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: probes.py rtl|NETLIST OUTPUT")
    source, output = sys.argv[1:]
    lines = []
    if source == "rtl":
        print("latency: probes on the RTL registers")
        for name, path, width in PROBES:
            for chip in range(2):
                lines.append(f"assign {name}[{chip}] = chip[{chip}].dut.{path}[{width - 1}:0];")
    else:
        # Synthesis keeps register names, with a suffix after the bit.
        text = open(source).read()
        print(f"latency: probes on the register cells of {source}")
        for name, path, width in PROBES:
            for bit in range(width):
                pattern = re.compile(r"^\s*sg13g2_\w+\s+(\\" + re.escape(f"{path}[{bit}]") + r"\S*)\s", re.M)
                found = pattern.findall(text)
                if len(found) != 1:
                    sys.exit(f"latency: {len(found)} cells for {path}[{bit}] in {source}")
                for chip in range(2):
                    lines.append(f"assign {name}[{chip}][{bit}] = chip[{chip}].dut.{found[0]} .Q;")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
