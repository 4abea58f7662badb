#!/usr/bin/env python3
"""Release records and source copies"""

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def files_below(folder, parts):
    """Files of the copy's parts, as paths relative to the folder."""
    found = []
    for part in parts:
        top = os.path.join(folder, part)
        if not os.path.isdir(top):
            sys.exit(f"release record: no folder {top}")
        for root, _, names in os.walk(top):
            for name in names:
                found.append(os.path.relpath(os.path.join(root, name), folder))
    return sorted(found)


def read_record(path):
    """Lines HASH  NAME of a record, in order."""
    if not os.path.isfile(path):
        sys.exit(f"release check: no record {path}")
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"release check: {path}:{number}: cannot read '{line}'")
        entries.append((fields[1], fields[0]))
    return entries


def write(args):
    for part in args.parts:
        print(f"release record: hashing {args.folder}/{part}", file=sys.stderr)
    names = files_below(args.folder, args.parts)
    if args.definition and not os.path.isfile(args.definition):
        sys.exit(f"release record: no DEF {args.definition}")
    print(f"# {args.title}")
    print("# Written by scripts/release_record.py write, from the sources of a clean")
    print("# checkout and the final DEF that make built there from an empty build.")
    for name in names:
        print(f"{digest(os.path.join(args.folder, name))}  {name}")
    if args.definition:
        print(f"{digest(args.definition)}  final/{os.path.basename(args.definition)}")
    print(f"release record: {len(names)} sources{' and the final DEF' if args.definition else ''}", file=sys.stderr)


def sources(args):
    entries = [(name, value) for name, value in read_record(args.record) if not name.startswith("final/")]
    if not entries:
        sys.exit(f"release check: no sources in {args.record}")
    faults = []
    recorded = set()
    for name, expected in entries:
        recorded.add(name)
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            faults.append(f"release check: {path} is missing, expected {expected}")
            continue
        found = digest(path)
        if found != expected:
            faults.append(f"release check: {path} differs from {args.record}: expected {expected}, found {found}")
    for name in files_below(args.folder, args.parts):
        if name not in recorded:
            faults.append(f"release check: {os.path.join(args.folder, name)} is not in {args.record}")
    if faults:
        print("\n".join(faults))
        sys.exit(1)
    print(f"release check: {len(entries)} sources in {args.folder} equal {args.record}")


def definition(args):
    expected = [value for name, value in read_record(args.record) if name == f"final/{os.path.basename(args.definition)}"]
    if len(expected) != 1:
        sys.exit(f"release check: no line for the final DEF in {args.record}")
    if not os.path.isfile(args.definition):
        sys.exit(f"release check: {args.definition} is missing, expected {expected[0]}")
    found = digest(args.definition)
    if found != expected[0]:
        sys.exit(f"release check: {args.definition} differs from {args.record}: expected {expected[0]}, found {found}")
    print(f"release check: final DEF {found[:8]}... equals {args.record}")


def design(args):
    """design.json of a copy: its sources and bench from the copy."""
    data = json.load(open(args.design))
    data["files"] = [os.path.join(args.folder, name) for name in data["files"]]
    data["bench"]["files"] = [os.path.join(args.folder, name) for name in data["bench"]["files"]]
    for name in data["files"] + data["bench"]["files"]:
        if not os.path.isfile(name):
            sys.exit(f"release design: {name} is missing")
    json.dump(data, sys.stdout, indent=2)
    print()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("--title", required=True)
    command.add_argument("--definition", help="the final DEF, once it is built")
    command.add_argument("folder")
    command.add_argument("parts", nargs="+")
    command.set_defaults(run=write)
    command = commands.add_parser("sources")
    command.add_argument("record")
    command.add_argument("folder")
    command.add_argument("parts", nargs="+")
    command.set_defaults(run=sources)
    command = commands.add_parser("def")
    command.add_argument("record")
    command.add_argument("definition")
    command.set_defaults(run=definition)
    command = commands.add_parser("design")
    command.add_argument("design")
    command.add_argument("folder")
    command.set_defaults(run=design)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
