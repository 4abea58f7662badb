#!/usr/bin/env python3
"""Timing summary of the handed-off views"""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_compare import GROUPS, group_worst, read_own, show  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="timing summary of the handed-off views")
    parser.add_argument("--work", required=True, help="folder of the hand-off's timing sessions")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    # read every session's figures first, so that a missing one stops the summary
    netlist = {}
    model = {}
    modes = {}
    for corner in arguments.corners:
        netlist[corner] = read_own(os.path.join(arguments.work, f"netlist_{corner}.txt"))
        model[corner] = read_own(os.path.join(arguments.work, f"model_{corner}.txt"))
        modes[(corner, "func")] = netlist[corner][0]
        for mode in ("shift", "bist"):
            modes[(corner, mode)] = read_own(os.path.join(arguments.work, f"netlist_{mode}_{corner}.txt"))[0]
        for (worst, ports, _), name in ((netlist[corner], "netlist"), (model[corner], "model")):
            if "setup" not in worst or "hold" not in worst or not ports:
                sys.exit(f"timing: the {name} session at {corner} gave no worst slack or no port slack: FAIL")

    print("# timing of the handed-off netlist, SPEF and SDC in every mode at every corner, and of each")
    print("# corner's timing model alone in func; slacks in ns, written by scripts/handoff_timing.py")
    print("# mode corner worst_setup worst_hold")
    for corner in arguments.corners:
        for mode in ("func", "shift", "bist"):
            worst = modes[(corner, mode)]
            print(f"worst {mode} {corner} {worst['setup']:.4f} {worst['hold']:.4f}")

    # worst slack of each port group, netlist and model
    print("# port group, func: corner group side netlist model")
    for corner in arguments.corners:
        unreached = model[corner][0].get("noarc", [])
        for name, pattern, clock in GROUPS:
            for side in ("setup", "hold"):
                from_netlist = group_worst(netlist[corner][1], pattern, side)
                from_model = group_worst(model[corner][1], pattern, side)
                if clock in unreached:
                    note = f"the model has no arc to {clock}"
                elif from_netlist is None or from_model is None:
                    note = "not comparable"
                else:
                    note = f"{(from_model - from_netlist) * 1000:+.0f} ps"
                print(f"group {corner} {name.replace(' ', '_')} {side} {show(from_netlist).strip()} "
                      f"{show(from_model).strip()} {note}")

    # Each model must come nearest the netlist of its own corner, by the
    # median difference over the ports that both time. A model that took
    # another corner's delays comes nearest that corner. Ports of a group
    # whose clock output the model cannot reach are left out.
    failures = 0
    print("# models against the netlist at each corner: median difference over the ports in ps")
    for corner in arguments.corners:
        unreached = model[corner][0].get("noarc", [])
        left_out = [pattern for _, pattern, clock in GROUPS if clock in unreached]
        ports = {key: slack for key, slack in model[corner][1].items()
                 if not any(re.match(pattern, key[0]) for pattern in left_out)}
        distances = {}
        for other in arguments.corners:
            reference = netlist[other][1]
            shared = [key for key in ports if key in reference]
            if not shared:
                sys.exit(f"timing: no port timed in both the model at {corner} and the netlist at {other}: FAIL")
            distances[other] = statistics.median(abs(ports[key] - reference[key]) for key in shared) * 1000
        nearest = min(distances, key=distances.get)
        figures = " ".join(f"{other} {distance:.1f}" for other, distance in distances.items())
        if nearest == corner:
            print(f"model {corner} is nearest the netlist at its own corner: {figures}")
        else:
            failures += 1
            print(f"model {corner} is nearest the netlist at {nearest}: {figures}")
    if failures:
        print(f"timing: {failures} of {len(arguments.corners)} timing models nearer another corner than"
              " their own: FAIL")
        sys.exit(1)
    print("timing: every timing model nearest its own corner: PASS")


if __name__ == "__main__":
    main()
