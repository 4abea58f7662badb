#!/usr/bin/env python3
"""Power of two layouts' breakdowns side by side, by measure and clock tree."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import MEASURES  # noqa: E402


def fail(message):
    print(f"power_compare: {message}", file=sys.stderr)
    sys.exit(1)


def table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no number in column {key} of {row}")


def summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        fail(f"no {path}")
    values = {}
    for line in open(path):
        parts = line.split()
        if len(parts) == 2:
            values[parts[0]] = parts[1]
    for key in ("split_sequential_mw", "split_clock_mw", "split_combinational_mw", "split_macro_mw",
                "split_pad_mw"):
        if key not in values:
            fail(f"{path} has no {key}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="breakdown folder of the earlier layout")
    parser.add_argument("after", help="breakdown folder of the later layout")
    parser.add_argument("--out", required=True, help="folder for the comparison tables")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # split of sign-off's power
    before = summary(args.before)
    after = summary(args.after)
    with open(os.path.join(args.out, "split.tsv"), "w") as handle:
        handle.write("group\tbefore_mw\tafter_mw\tchange_mw\n")
        core_before = core_after = 0.0
        for key in ("split_sequential_mw", "split_clock_mw", "split_combinational_mw", "split_macro_mw"):
            first, second = float(before[key]), float(after[key])
            core_before += first
            core_after += second
            handle.write(f"{key[6:-3]}\t{first:.3f}\t{second:.3f}\t{second - first:+.3f}\n")
        handle.write(f"core\t{core_before:.3f}\t{core_after:.3f}\t{core_after - core_before:+.3f}\n")
        first, second = float(before["split_pad_mw"]), float(after["split_pad_mw"])
        handle.write(f"pad\t{first:.3f}\t{second:.3f}\t{second - first:+.3f}\n")
    print(f"power_compare: core {core_before:.3f} mW before, {core_after:.3f} mW after")

    # clock-pin power of each measure's flops, with release 1.3's estimate
    path_before = os.path.join(args.before, "savings.tsv")
    path_after = os.path.join(args.after, "savings.tsv")
    groups_before = {row["group"]: row for row in table(args.before, "savings.tsv")}
    groups_after = {row["group"]: row for row in table(args.after, "savings.tsv")}
    missing = sorted(set(groups_before) ^ set(groups_after))
    if missing:
        fail(f"groups in one breakdown only: {', '.join(missing)}")
    with open(os.path.join(args.out, "measures.tsv"), "w") as handle:
        handle.write("measure\tflops\tclock_pins_before_mw\tclock_pins_after_mw\tpins_saved_mw\t"
                     "estimated_saving_mw\n")
        for measure, prefixes in MEASURES:
            names = [name for name in groups_before if name.startswith(prefixes)]
            if not names:
                fail(f"{measure} has no group")
            flops = sum(int(number(groups_before[name], "flops_netlist", path_before)) for name in names)
            first = sum(number(groups_before[name], "clock_pins_mw", path_before) for name in names)
            second = sum(number(groups_after[name], "clock_pins_mw", path_after) for name in names)
            estimate = sum(number(groups_before[name], "saving_mw", path_before) for name in names)
            handle.write(f"{measure}\t{flops}\t{first:.3f}\t{second:.3f}\t{first - second:.3f}\t{estimate:.3f}\n")
            print(f"power_compare: {measure}: clock pins {first:.3f} to {second:.3f} mW, estimate {estimate:.3f}")

    # clock network: the core tree above the gates and the gated subtrees
    with open(os.path.join(args.out, "clock_trees.tsv"), "w") as handle:
        handle.write("layout\ttree\tclock_cells\tsinks\tnetwork_mw\tflop_clock_pins_mw\ttotal_mw\n")
        for label, folder in (("before", args.before), ("after", args.after)):
            rows = table(folder, "clock_trees.tsv")
            path = os.path.join(folder, "clock_trees.tsv")
            gated = [row for row in rows if row["tree"].startswith("gate ")]
            for row in rows:
                if not row["tree"].startswith("gate "):
                    handle.write(f"{label}\t{row['tree']}\t{row['clock_cells']}\t{row['sinks']}\t"
                                 f"{row['network_mw']}\t{row['flop_clock_pins_mw']}\t{row['total_mw']}\n")
            cells = sum(int(number(row, "clock_cells", path)) for row in gated)
            sinks = sum(int(number(row, "sinks", path)) for row in gated)
            network = sum(number(row, "network_mw", path) for row in gated)
            pins = sum(number(row, "flop_clock_pins_mw", path) for row in gated)
            handle.write(f"{label}\t{len(gated)} gated subtrees\t{cells}\t{sinks}\t{network:.3f}\t{pins:.3f}\t"
                         f"{network + pins:.3f}\n")
    print(f"power_compare: split.tsv, measures.tsv and clock_trees.tsv written to {args.out}")


if __name__ == "__main__":
    main()
