#!/usr/bin/env python3
"""Damaged hand-off copies for the manifest check"""

import os
import shutil
import struct
import subprocess
import sys

record, folder, work = sys.argv[1:4]
check = [sys.executable, "release-1/scripts/handoff_manifest.py", "check", record]


def copy_with(gds_change, spef_change):
    """A copy of the hand-off with hard links, the GDS and a SPEF rewritten."""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for name in os.listdir(folder):
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            os.link(path, os.path.join(work, name))
    name = "argentite_chip.gds"
    data = bytearray(open(os.path.join(folder, name), "rb").read())
    gds_change(data)
    os.unlink(os.path.join(work, name))
    open(os.path.join(work, name), "wb").write(data)
    name = "argentite_chip_typ_1p20V_25C.spef"
    text = open(os.path.join(folder, name), "rb").read()
    os.unlink(os.path.join(work, name))
    open(os.path.join(work, name), "wb").write(spef_change(text))


def records(data, kind):
    position = 0
    while position < len(data):
        length, found = struct.unpack(">HH", data[position:position + 4])
        if found == kind:
            yield position, length
        position += length


def new_dates(data):
    for position, length in records(data, 0x0502):
        data[position + 4] ^= 0x01


def moved_point(data):
    for number, (position, length) in enumerate(records(data, 0x1003)):
        if number == 1000:
            data[position + length - 1] ^= 0x10
            return
    sys.exit("test handoff: fewer than 1,001 XY records")


def later_date(text):
    return text.replace(b'*DATE "', b'*DATE "later ', 1)


def same(text):
    return text


status = 0
cases = (("cell dates and SPEF date changed", new_dates, later_date, 0),
         ("one point of the GDS moved", moved_point, same, 1))
for title, gds_change, spef_change, expected in cases:
    print(f"test handoff: {title}", flush=True)
    copy_with(gds_change, spef_change)
    result = subprocess.run(check + [work], capture_output=True, text=True)
    print("\n".join(line for line in result.stdout.splitlines() if "differs" in line or "PASS" in line or "FAIL" in line))
    if (result.returncode == 0) == (expected == 0):
        print(f"test handoff: {title}: {'passed' if expected == 0 else 'failed'} as it must, PASS")
    else:
        print(f"test handoff: {title}: exit {result.returncode}, FAIL")
        status = 1
shutil.rmtree(work, ignore_errors=True)
sys.exit(status)
