#!/usr/bin/env python3
"""Hand-off manifest without dates"""

import argparse
import hashlib
import os
import struct
import sys

# GDS records that carry the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    """Hash of a GDS file with the dates of its library and cells set to zero."""
    data = memoryview(open(path, "rb").read())
    value = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"handoff manifest: {path}: record cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"handoff manifest: {path}: bad record length {length} at byte {position}")
        if kind in DATED_RECORDS:
            value.update(data[position:position + 4])
            value.update(bytes(length - 4))
        else:
            value.update(data[position:position + length])
        position += length
    return value.hexdigest()


def spef_digest(path):
    """Hash of a SPEF file without its *DATE line."""
    value = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE "):
                dated += 1
                continue
            value.update(line)
    if dated != 1:
        sys.exit(f"handoff manifest: {path}: {dated} *DATE lines, expected 1")
    return value.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def listed(folder):
    """Files that the folder's MANIFEST names, in its order."""
    manifest = os.path.join(folder, "MANIFEST")
    if not os.path.isfile(manifest):
        sys.exit(f"handoff manifest: no {manifest}")
    names = []
    for line in open(manifest):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"handoff manifest: cannot read '{line.rstrip()}' in {manifest}")
        names.append(fields[1])
    return names


def write(args):
    print(f"# {args.title}")
    print("# Written by scripts/handoff_manifest.py write: each file of the hand-off's")
    print("# MANIFEST, GDS with its dates set to zero and SPEF without its *DATE line.")
    for name in listed(args.folder):
        print(f"{digest(os.path.join(args.folder, name))}  {name}", flush=True)


def check(args):
    expected = {}
    for line in open(args.record):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"handoff check: cannot read '{line.rstrip()}' in {args.record}")
        expected[fields[1]] = fields[0]
    names = listed(args.folder)
    faults = []
    for name in names:
        print(f"handoff check: {name}", flush=True)
        if name not in expected:
            faults.append(f"handoff check: {name} is not in {args.record}")
            continue
        found = digest(os.path.join(args.folder, name))
        if found != expected[name]:
            faults.append(f"handoff check: {name} differs: expected {expected[name]}, found {found}")
    for name in expected:
        if name not in names:
            faults.append(f"handoff check: {name} of {args.record} is not in the hand-off")
    if faults:
        print("\n".join(faults))
        print("handoff check: FAIL")
        sys.exit(1)
    print(f"handoff check: {len(names)} files equal {args.record}, PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("--title", required=True)
    command.add_argument("folder")
    command.set_defaults(run=write)
    command = commands.add_parser("check")
    command.add_argument("record")
    command.add_argument("folder")
    command.set_defaults(run=check)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
