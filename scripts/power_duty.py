#!/usr/bin/env python3
"""Duty table from the enable counters of a workload run."""
import argparse
import sys

KINDS = ("hold", "pipeline", "always", "nominal")


def fail(message):
    print(f"power_duty: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    groups = []
    passed = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("DUTY"):
            continue
        words = line.split()
        if len(words) != 9 or words[2] not in KINDS:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            width, cycles, enabled, changed, missed = (int(word) for word in words[4:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if cycles == 0:
            fail(f"{path}:{number}: group {words[1]} saw no clock edge")
        groups.append(dict(name=words[1], kind=words[2], clock=words[3], width=width, cycles=cycles,
                           enabled=enabled, changed=changed, missed=missed))
    if not passed:
        fail(f"{path}: the testbench did not pass")
    if not groups:
        fail(f"{path}: no DUTY lines")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    groups = read_log(arguments.log)
    print(f"power_duty: {len(groups)} groups from {arguments.log}")

    # write the table
    with open(arguments.out, "w") as table:
        table.write("group\tkind\tclock\tflops\tcycles\tenabled\tduty\tchanged\tchange_rate\tmissed\n")
        for group in groups:
            duty = group["enabled"] / group["cycles"]
            rate = group["changed"] / group["cycles"]
            table.write(f"{group['name']}\t{group['kind']}\t{group['clock']}\t{group['width']}\t{group['cycles']}\t"
                        f"{group['enabled']}\t{duty:.6f}\t{group['changed']}\t{rate:.6f}\t{group['missed']}\n")
    print(f"power_duty: wrote {arguments.out}")

    # A hold register that changed without its enable means the enable lacks a term.
    short = [group for group in groups if group["kind"] == "hold" and group["missed"]]
    for group in short:
        print(f"power_duty: {group['name']} changed {group['missed']} times with its enable low")
    if short:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
