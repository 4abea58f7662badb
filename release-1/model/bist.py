#!/usr/bin/env python3
"""March C- schedule and fault coverage of the memory BIST."""

import numpy as np

ADDRESSES = 1024

# element: (descending, operations), an operation being (write, bit)
MARCH_C_MINUS = [
    (False, [(True, 0)]),
    (False, [(False, 0), (True, 1)]),
    (False, [(False, 1), (True, 0)]),
    (True, [(False, 0), (True, 1)]),
    (True, [(False, 1), (True, 0)]),
    (False, [(False, 0)]),
]

# macros in fail-bit order: (instance, words, bits, ports)
MACROS = [
    ("u_table0", 512, 32, 2),
    ("u_table1", 512, 32, 2),
    ("u_bins", 512, 64, 1),
    ("u_refdelay", 256, 32, 1),
    ("u_envdelay", 256, 16, 1),
    ("u_capref", 1024, 32, 2),
    ("u_capfb", 1024, 32, 2),
]

# edges between controller events
QUIET = 4
SETTLE = 4
DRAIN = 7
LEAVE = 4


def march_operations():
    """Bus operations of one pass, in order: (address, write, bit)."""
    operations = []
    for descending, steps in MARCH_C_MINUS:
        order = range(ADDRESSES - 1, -1, -1) if descending else range(ADDRESSES)
        for address in order:
            for write, bit in steps:
                operations.append((address, write, bit))
    return operations


def schedule():
    """Edges after the start edge S at which the controller acts."""
    per_pass = len(march_operations())
    events = {}
    events["mode rises"] = QUIET
    events["first operation, port A"] = events["mode rises"] + SETTLE
    events["last operation, port A"] = events["first operation, port A"] + per_pass - 1
    events["port_b rises"] = events["last operation, port A"] + DRAIN
    events["first operation, port B"] = events["port_b rises"] + SETTLE
    events["last operation, port B"] = events["first operation, port B"] + per_pass - 1
    events["mode falls, fail taken"] = events["last operation, port B"] + DRAIN
    events["done rises"] = events["mode falls, fail taken"] + LEAVE
    return events


def run_pass(words, bits, fault=None, seed=0):
    """Apply one pass to a memory of random contents; True when a read differs.

    fault: None, ("stuck", word, bit, value), ("transition", word, bit, rising)
    or ("coupling", aggressor word, victim word, bit): a rising write of the
    aggressor's bit inverts the victim's bit.
    """
    memory = np.random.default_rng(seed).integers(0, 2, size=(words, bits), dtype=np.uint8)
    failed = False
    for address, write, bit in march_operations():
        if address >= words:
            continue
        if write:
            old = memory[address].copy()
            memory[address, :] = bit
            if fault and fault[0] == "transition" and fault[1] == address:
                wanted_rise = fault[3]
                if old[fault[2]] != bit and (bit == 1) == wanted_rise:
                    memory[address, fault[2]] = old[fault[2]]
            if fault and fault[0] == "coupling" and fault[1] == address:
                if old[fault[3]] == 0 and bit == 1:
                    memory[fault[2], fault[3]] ^= 1
        else:
            word = memory[address].copy()
            if fault and fault[0] == "stuck" and fault[1] == address:
                word[fault[2]] = fault[3]
            if np.any(word != bit):
                failed = True
        if fault and fault[0] == "stuck" and fault[1] == address:
            memory[address, fault[2]] = fault[3]
    return failed


def main():
    print("March C-: %d operations a pass" % len(march_operations()))
    for name, edge in schedule().items():
        print("  S+%-6d %s" % (edge, name))
    cycles = schedule()["done rises"]
    print("FIGURE bist_cycles %d" % cycles)

    rng = np.random.default_rng(1)
    errors = 0
    for name, words, bits, ports in MACROS:
        if run_pass(words, bits):
            print("%s: good memory fails" % name)
            errors += 1
        faults = []
        for _ in range(8):
            word = int(rng.integers(words))
            bit = int(rng.integers(bits))
            faults.append(("stuck", word, bit, int(rng.integers(2))))
            faults.append(("transition", word, bit, bool(rng.integers(2))))
            victim = int(rng.integers(words))
            if victim != word:
                faults.append(("coupling", word, victim, bit))
        missed = [fault for fault in faults if not run_pass(words, bits, fault)]
        print("%-10s %4d x %2d, %d port(s): %d of %d faults found" % (name, words, bits, ports, len(faults) - len(missed), len(faults)))
        errors += len(missed)

    if cycles > 25000:
        print("cycle count %d over the limit of 25,000" % cycles)
        errors += 1
    print("PASS" if errors == 0 else "FAIL")
    return 1 if errors else 0


if __name__ == "__main__":
    raise SystemExit(main())
