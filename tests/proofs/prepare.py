#!/usr/bin/env python3
"""Sources of one removal proof, before and after."""
import json
import os
import subprocess
import sys

LIST = "tests/proofs/proofs.json"


def find(entries, name):
    for entry in entries:
        if entry["name"] == name:
            return entry
    sys.exit(f"prepare: no entry {name} in {LIST}")


def patched_files(patch):
    names = []
    for line in open(patch):
        if line.startswith("+++ "):
            names.append(line.split()[1].split("/", 1)[1])
    return names


def git(*words):
    return subprocess.run(["git"] + list(words), check=True, capture_output=True, text=True).stdout


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: prepare.py PROOF|CASE OUT [--case]")
    name, out = sys.argv[1], sys.argv[2]
    listing = json.load(open(LIST))
    case = None
    if len(sys.argv) == 4:
        case = find(listing["cases"], name)
        proof = find(listing["proofs"], case["proof"])
    else:
        proof = find(listing["proofs"], name)

    # take the changed files at the before revision, the rest from the tree
    for side in ("before", "after"):
        for path in proof["changed"]:
            if side == "before":
                text = git("show", f"{proof['before']}:{path}")
            else:
                text = open(path).read()
            write(os.path.join(out, side, path), text)
        for path in proof["support"]:
            write(os.path.join(out, side, path), open(path).read())

    # Put the removed terms back into the before side: the removal as it
    # stands, the diff between two revisions, reversed. Any fuzz or
    # rejected hunk stops the proof.
    if proof.get("restore"):
        first, last = proof["restore"]
        for path in proof["changed"]:
            removal = git("diff", first, last, "--", path)
            if not removal:
                continue
            subprocess.run(["patch", "-s", "-R", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d",
                            os.path.join(out, "before")], input=removal, text=True, check=True)
            print(f"prepare: {path}: {first}..{last} reversed onto {proof['before']}")

    # apply a bad-input case: to the after side, or to both where it changes a shared file
    if case:
        touched = patched_files(case["patch"])
        shared = [path for path in touched if path in proof["support"]]
        if shared and len(shared) != len(touched):
            sys.exit(f"prepare: {case['patch']} mixes unit and shared files")
        sides = ("before", "after") if shared else ("after",)
        for side in sides:
            subprocess.run(["patch", "-s", "-p1", "-d", os.path.join(out, side), "-i",
                            os.path.abspath(case["patch"])], check=True)
        print(f"prepare: {name}: {case['patch']} applied to {' and '.join(sides)}")

    # file lists and settings for the job
    for side in ("before", "after"):
        files = [os.path.join(out, side, path) for path in proof["changed"] + proof["support"]]
        write(os.path.join(out, f"{side}.f"), "\n".join(files) + "\n")
    settings = {key: proof[key] for key in ("name", "top", "clock", "reset", "before", "rules",
                                            "inputs")}
    settings["constants"] = proof.get("constants", {})
    write(os.path.join(out, "proof.json"), json.dumps(settings, indent=2) + "\n")
    print(f"prepare: {proof['name']}: before from {proof['before']}, "
          f"{len(proof['changed'])} changed and {len(proof['support'])} shared files in {out}")
    for rule in proof["rules"]:
        print(f"prepare: input rule: {rule}")


if __name__ == "__main__":
    main()
