#!/usr/bin/env python3
"""Hand-off slacks against sign-off's"""

import argparse
import hashlib
import json
import math
import os
import re
import sys

# the netlist with its SPEF must give sign-off's figures within this
NETLIST_TOLERANCE_NS = 0.005
# the model alone is judged per group within this, and listed either way
MODEL_TOLERANCE_NS = 0.025

# port groups with the clock output that their constraints count from
GROUPS = [
    ("RF DAC", r"^rfdac_data\[", "rfdac_clk"),
    ("ADC", r"^adc_(data\[|ovr$)", None),
    ("envelope DAC", r"^envdac_data\[", "envdac_clk"),
    ("link", r"^bb_(frame|i|q)$", None),
    ("SPI", r"^spi_(mosi|cs_n|miso)$", None),
]


def read_signoff(folder, corner):
    """Worst setup and hold, and the worst slack at each port, from sign-off's run."""
    report = os.path.join(folder, "report.json")
    facts = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    for path in (report, facts):
        if not os.path.exists(path):
            sys.exit(f"compare: no {path}: FAIL")
    figures = json.load(open(report))["figures"]
    worst = {}
    for side, key in (("setup", f"setup_slack_func_{corner}_ns"), ("hold", f"hold_slack_func_{corner}_ns")):
        if key not in figures:
            sys.exit(f"compare: no figure {key} in {report}: FAIL")
        worst[side] = figures[key]
    ports = {}
    paths = {}
    names = set()
    for line in open(facts):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            names.add(fields[1])
    for line in open(facts):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"compare: unparsed line in {facts}: {line.strip()}: FAIL")
        side = "setup" if fields[1] == "max" else "hold"
        slack = float(fields[4])
        for end in (fields[5], fields[6]):
            if end in names:
                key = (end, side)
                ports[key] = min(slack, ports.get(key, math.inf))
        if fields[6] in names:
            key = (fields[6], side, fields[5])
            paths[key] = min(slack, paths.get(key, math.inf))
    return worst, ports, paths


def read_own(path):
    """Worst setup and hold, and port slacks, from a hand-off timing session."""
    if not os.path.exists(path):
        sys.exit(f"compare: no {path}: FAIL")
    worst = {}
    ports = {}
    paths = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["end"] and len(words) == 5:
            paths[(words[1], words[2], words[3])] = float(words[4])
        elif words[:1] == ["noarc"]:
            worst.setdefault("noarc", []).append(words[1])
        elif words[:1] == ["worst"]:
            worst[words[1]] = float(words[2])
        elif words[:1] == ["port"]:
            for side, value in zip(("setup", "hold"), words[2:4]):
                if value != "none":
                    ports[(words[1], side)] = float(value)
        else:
            sys.exit(f"compare: unparsed line in {path}: {line.strip()}: FAIL")
    return worst, ports, paths


def group_worst(ports, pattern, side):
    values = [slack for (name, which), slack in ports.items() if which == side and re.match(pattern, name)]
    return min(values) if values else None


def show(value):
    return "none" if value is None else f"{value:8.4f}"


def main():
    parser = argparse.ArgumentParser(description="hand-off slacks against sign-off's")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the views were made from")
    arguments = parser.parse_args()

    # sign-off's run must have judged the same layout
    digest = hashlib.sha256()
    with open(arguments.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    report = os.path.join(arguments.signoff, "report.json")
    if not os.path.exists(report):
        print(f"compare: no sign-off report {report}; run sign-off on this layout first: FAIL")
        sys.exit(1)
    judged = json.load(open(report)).get("inputs", {})
    if digest.hexdigest() not in judged.values():
        print(f"compare: {report} judged another layout than {arguments.def_file}: FAIL")
        sys.exit(1)

    failures = 0
    print(f"# sign-off ({arguments.signoff}) against the handed-off netlist, SPEF and SDC in every mode,")
    print("# and against the timing model alone in func; slacks in ns, written by scripts/handoff_compare.py")
    for corner in arguments.corners:
        signoff_worst, signoff_ports, signoff_paths = read_signoff(arguments.signoff, corner)
        netlist_worst, netlist_ports, netlist_paths = read_own(os.path.join(arguments.work, f"netlist_{corner}.txt"))
        model_worst, model_ports, _ = read_own(os.path.join(arguments.work, f"model_{corner}.txt"))

        # worst slack of the whole chip
        for side in ("setup", "hold"):
            difference = netlist_worst[side] - signoff_worst[side]
            verdict = "agrees" if abs(difference) <= NETLIST_TOLERANCE_NS else "DIFFERS"
            failures += verdict != "agrees"
            print(f"worst {corner} func {side} sign-off {signoff_worst[side]:.4f} netlist {netlist_worst[side]:.4f} "
                  f"({difference * 1000:+.1f} ps) {verdict}")

        # the other modes' worst slack
        for mode in ("shift", "bist"):
            own, _, _ = read_own(os.path.join(arguments.work, f"netlist_{mode}_{corner}.txt"))
            figures = json.load(open(os.path.join(arguments.signoff, "report.json")))["figures"]
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    sys.exit(f"compare: no figure {key} in sign-off's report: FAIL")
                difference = own[side] - figures[key]
                verdict = "agrees" if abs(difference) <= NETLIST_TOLERANCE_NS else "DIFFERS"
                failures += verdict != "agrees"
                print(f"worst {corner} {mode} {side} sign-off {figures[key]:.4f} netlist {own[side]:.4f} "
                      f"({difference * 1000:+.1f} ps) {verdict}")

        # Every path from an input that sign-off lists, against the same
        # endpoint in the netlist session, and every output's worst path.
        # Sign-off lists only some of an input's paths, so the input's
        # worst in the session may end where sign-off gives no figure.
        compared = 0
        bond = 0
        for key, slack in sorted(signoff_paths.items()):
            if key not in netlist_paths and key[2].startswith("IO_BOND_"):
                # the bond pads are physical cells of the DEF, which the
                # handed-off netlist leaves out
                bond += 1
                continue
            if key not in netlist_paths:
                failures += 1
                print(f"path {corner} {key[0]} {key[1]} to {key[2]}: sign-off {slack:.4f}, not in the netlist session, FAIL")
                continue
            compared += 1
            difference = netlist_paths[key] - slack
            if abs(difference) > NETLIST_TOLERANCE_NS:
                failures += 1
                print(f"path {corner} {key[0]} {key[1]} to {key[2]} sign-off {slack:.4f} netlist {netlist_paths[key]:.4f} DIFFERS")
        inputs = {key[0] for key in signoff_paths}
        for key, slack in sorted(signoff_ports.items()):
            if key[0] in inputs or key not in netlist_ports:
                continue
            compared += 1
            difference = netlist_ports[key] - slack
            if abs(difference) > NETLIST_TOLERANCE_NS:
                failures += 1
                print(f"port {corner} {key[0]} {key[1]} sign-off {slack:.4f} netlist {netlist_ports[key]:.4f} DIFFERS")
        if not compared:
            sys.exit(f"compare: no port of sign-off's at {corner} in the netlist session: FAIL")
        print(f"ports {corner}: {compared} input paths and output slacks of sign-off compared with the netlist, "
              f"{bond} paths to bond pads, which the netlist leaves out, not compared")

        # the model alone, by group of ports
        unreached = model_worst.get("noarc", [])
        for name, pattern, clock in GROUPS:
            for side in ("setup", "hold"):
                reference = group_worst(signoff_ports, pattern, side)
                netlist = group_worst(netlist_ports, pattern, side)
                model = group_worst(model_ports, pattern, side)
                if clock in unreached:
                    verdict = f"not comparable, the model has no arc to {clock}"
                elif reference is None or model is None:
                    verdict = "not comparable"
                else:
                    verdict = "agrees" if abs(model - reference) <= MODEL_TOLERANCE_NS else \
                        f"differs by {(model - reference) * 1000:+.0f} ps"
                print(f"model {corner} {name:12s} {side:5s} sign-off {show(reference)} netlist {show(netlist)} "
                      f"model {show(model)} {verdict}")

    if failures:
        print(f"compare: the handed-off netlist differs from sign-off in {failures} figures: FAIL")
        sys.exit(1)
    print("compare: the handed-off netlist, SPEF and SDC give sign-off's slacks: PASS")


if __name__ == "__main__":
    main()
