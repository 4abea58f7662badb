#!/usr/bin/env python3
"""Release line record"""

import argparse
import hashlib
import json
import os
import sys

# the line's own build folder and what Python leaves behind
SKIPPED_FOLDERS = {"__pycache__"}
SKIPPED_PATHS = {"release-1/build"}


def digest(root, name):
    path = os.path.join(root, name)
    if os.path.islink(path):
        return hashlib.sha256(("link " + os.readlink(path)).encode()).hexdigest()
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def files_of(root, parts, record):
    """Files and links of the parts, relative to the root, the record aside."""
    found = []
    for part in parts:
        top = os.path.join(root, part)
        if os.path.islink(top) or os.path.isfile(top):
            found.append(part)
            continue
        if not os.path.isdir(top):
            sys.exit(f"line record: no file or folder {top}")
        for folder, subfolders, names in os.walk(top):
            relative = os.path.relpath(folder, root)
            kept = []
            for name in sorted(subfolders):
                path = os.path.join(relative, name)
                if name in SKIPPED_FOLDERS or path in SKIPPED_PATHS:
                    continue
                if os.path.islink(os.path.join(folder, name)):
                    found.append(path)
                else:
                    kept.append(name)
            subfolders[:] = kept
            for name in names:
                if name.endswith(".pyc"):
                    continue
                found.append(os.path.join(relative, name))
    return sorted(name for name in set(found) if name != record)


def read_record(path):
    if not os.path.isfile(path):
        sys.exit(f"line check: no record {path}")
    entries = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"line check: {path}:{number}: cannot read '{line}'")
        entries[fields[1]] = fields[0]
    if not entries:
        sys.exit(f"line check: no entries in {path}")
    return entries


def write(args):
    names = files_of(args.root, args.parts, args.record)
    with open(os.path.join(args.root, args.record), "w") as out:
        out.write(f"# {args.title}\n")
        out.write("# Written by release-1/scripts/line_record.py write: every file that the\n")
        out.write("# release line's build, sign-off and own checks read, links as their targets.\n")
        for name in names:
            out.write(f"{digest(args.root, name)}  {name}\n")
    print(f"line record: {len(names)} files of {' '.join(args.parts)} in {args.record}")


def check(args):
    entries = read_record(os.path.join(args.root, args.record))
    print(f"line check: {len(entries)} files in {args.record}")
    faults = []
    for name, expected in sorted(entries.items()):
        path = os.path.join(args.root, name)
        if not os.path.lexists(path):
            faults.append(f"line check: {name} is missing, expected {expected}")
            continue
        found = digest(args.root, name)
        if found != expected:
            faults.append(f"line check: {name} differs: expected {expected}, found {found}")
    for name in files_of(args.root, args.parts, args.record):
        if name not in entries:
            faults.append(f"line check: {name} is not in {args.record}")
    if faults:
        print("\n".join(faults))
        print(f"line check: {len(faults)} faults, FAIL")
        sys.exit(1)
    print(f"line check: every file equals {args.record}, PASS")


def design(args):
    """A copy's design file with paths from the project's root."""
    data = json.load(open(args.design))
    data["files"] = [os.path.join(args.sources, name) for name in data["files"]]
    data["bench"]["files"] = [os.path.join(args.sources, name) for name in data["bench"]["files"]]
    data["spec"] = os.path.join(args.line, data["spec"])
    data["model"] = os.path.join(args.line, data["model"])
    data["flow"]["config"] = os.path.join(args.line, data["flow"]["config"])
    data["flow"]["sdc"] = [os.path.join(args.line, name) for name in data["flow"]["sdc"]]
    if args.revision:
        data["bench"]["plusargs"] = [f"{run} +revision={args.revision}" for run in data["bench"]["plusargs"]]
    named = data["files"] + data["bench"]["files"] + [data["spec"], data["model"], data["flow"]["config"]]
    for name in named + data["flow"]["sdc"] + data["bench"]["data"]:
        if not os.path.exists(name):
            sys.exit(f"line design: {name} is missing")
    json.dump(data, sys.stdout, indent=2)
    print()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, run in (("write", write), ("check", check)):
        command = commands.add_parser(name)
        if name == "write":
            command.add_argument("--title", required=True)
        command.add_argument("--root", default=".")
        command.add_argument("record")
        command.add_argument("parts", nargs="+")
        command.set_defaults(run=run)
    command = commands.add_parser("design")
    command.add_argument("--revision", help="REVISION in hex for every bench run")
    command.add_argument("design")
    command.add_argument("sources")
    command.add_argument("line")
    command.set_defaults(run=design)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
