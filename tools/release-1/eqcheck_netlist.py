#!/usr/bin/env python3
"""Copy of a netlist for the equivalence check, scan enable held."""
import re
import sys

# The checker takes pads for boxes, so a constant on the scan_en port
# does not reach the scan flops and clock gates behind the pad. Hold the
# pad's output net at 0 in the copies of both designs instead, as
# scan_en = 0 would.
text = open(sys.argv[1]).read()
pattern = re.compile(r"(sg13g2_IOPadIn\s+u_pad_scan_en\s*\(\s*\.p2c\()([^)]*)(\))")
match = pattern.search(text)
if not match:
    sys.exit("eqcheck netlist: no u_pad_scan_en with a p2c net")
net = match.group(2).strip()
text = pattern.sub(r"\1\3", text, count=1)
end = text.rindex("endmodule")
text = text[:end] + f" assign {net} = 1'b0;\n" + text[end:]
sys.stdout.write(text)
print(f"eqcheck netlist: scan enable net {net} held at 0", file=sys.stderr)
