#!/usr/bin/env python3
"""Counterexample of a proof as a table, one row per clock tick."""
import re
import sys


def read_vcd(path):
    names = {}
    scope = []
    frames = []
    values = {}
    pending = False
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append((scope[0], words[4]))
            elif words[0].startswith("#"):
                if pending:
                    frames.append(dict(values))
                pending = False
            elif words[0][0] in "01xz" and len(words) == 1:
                for side, name in names.get(words[0][1:], []):
                    values[(side, name)] = words[0][0]
                pending = True
            elif words[0][0] == "b":
                for side, name in names.get(words[1], []):
                    values[(side, name)] = words[0][1:]
                pending = True
    if pending:
        frames.append(dict(values))
    return frames


def word(frame, side, name):
    """Value of an input, its bits gathered into a hexadecimal word."""
    if (side, name) in frame:
        return frame[(side, name)]
    bits = {}
    for (where, bit_name), value in frame.items():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bit_name)
        if where == side and match:
            bits[int(match.group(1))] = value
    if not bits:
        return "?"
    text = "".join(bits.get(index, "x") for index in range(max(bits), -1, -1))
    if set(text) <= {"0", "1"}:
        return f"{int(text, 2):x}"
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: trace.py TRACE.vcd INPUT..")
    frames = read_vcd(sys.argv[1])
    inputs = sys.argv[2:]

    # print the inputs of every tick, which is the counterexample
    print("  ".join(["tick"] + inputs))
    for tick, frame in enumerate(frames):
        print("  ".join([str(tick)] + [word(frame, "golden", name) for name in inputs]))


if __name__ == "__main__":
    main()
