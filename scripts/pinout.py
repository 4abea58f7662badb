#!/usr/bin/env python3
"""Pad list and package pinout from the final DEF"""

import argparse
import hashlib
import os
import re
import sys

PADS_PER_SIDE = 20
BOND_PAD_UM = 70.0

# pad cells: direction, drive and supply domain
CELLS = {
    "sg13g2_IOPadIn": ("in", "", "IO 3.3 V"),
    "sg13g2_IOPadOut30mA": ("out", "30 mA", "IO 3.3 V"),
    "sg13g2_IOPadVdd": ("supply", "", "core 1.2 V"),
    "sg13g2_IOPadVss": ("ground", "", "core 1.2 V"),
    "sg13g2_IOPadIOVdd": ("supply", "", "IO 3.3 V"),
    "sg13g2_IOPadIOVss": ("ground", "", "IO 3.3 V"),
}

# function of each signal, by port name without its bit
FUNCTIONS = {
    "clk_core": "core clock, 100 MHz",
    "rst_n": "chip reset, active low",
    "test_mode": "test mode, low in operation",
    "scan_en": "scan shift enable, low in operation",
    "spi_sclk": "SPI clock, up to 10 MHz",
    "spi_cs_n": "SPI chip select, active low",
    "spi_mosi": "SPI data in",
    "spi_miso": "SPI data out",
    "irq": "interrupt, active high",
    "tx_mute": "mute request, ramps the envelope down",
    "pa_fault": "amplifier fault, mutes at once",
    "bb_clk": "baseband link bit clock, 24.576 MHz",
    "bb_frame": "baseband link frame",
    "bb_i": "baseband link I data",
    "bb_q": "baseband link Q data",
    "adc_dclk": "ADC data clock in, 50 MHz",
    "adc_data": "ADC sample",
    "adc_ovr": "ADC overrange",
    "adc_sclk": "ADC sample clock out, 50 MHz",
    "rfdac_data": "RF DAC sample",
    "rfdac_clk": "RF DAC clock, clk_core forwarded",
    "envdac_data": "envelope DAC sample",
    "envdac_clk": "envelope DAC clock, 12.5 MHz",
    "VDD": "core supply",
    "VSS": "core ground",
    "IOVDD": "IO supply",
    "IOVSS": "IO ground",
}
SCAN_IN = {f"adc_data[{bit}]": f", scan in of chain {bit}" for bit in range(6)}
SCAN_OUT = {f"envdac_data[{bit}]": f", scan out of chain {bit}" for bit in range(6)}

COLUMNS = ["Pin", "Side", "Pad instance", "Cell", "Signal", "Dir", "Drive", "Domain", "X (um)", "Y (um)",
           "Function"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Die side, pad and bond pad places, and the net on each bond pad."""
    units = 1000
    side = None
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                side = (numbers[2] - numbers[0]) / units
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END SPECIALNETS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and (match.group(2) in CELLS or match.group(2) == "bondpad_70x70"):
                    name, cell, x, y, orient = match.groups()
                    components[name] = [cell, int(x) / units, int(y) / units, orient]
            elif section == "specialnets":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    line = line[start.end():]
                if net is None:
                    continue
                head = line.split("+")[0]
                for instance, pin in CONNECTION.findall(head):
                    if instance.startswith("IO_BOND_"):
                        nets[instance] = net
                if "+" in line or ";" in line:
                    net = None
    if side is None:
        sys.exit(f"pinout: no DIEAREA in {path}")
    return side, components, nets


def damage(components, case):
    """Move or swap pads, with their bond pads, as a case file says."""
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap":
            first, second = words[1], words[2]
            for prefix in ("", "IO_BOND_"):
                a, b = components[prefix + first], components[prefix + second]
                a[1:], b[1:] = b[1:], a[1:]
            print(f"pinout: case {case}: {first} and {second} swapped")
        elif words[0] == "move":
            name, dx, dy = words[1], float(words[2]), float(words[3])
            for prefix in ("", "IO_BOND_"):
                components[prefix + name][1] += dx
                components[prefix + name][2] += dy
            print(f"pinout: case {case}: {name} moved by ({dx}, {dy}) um")
        else:
            sys.exit(f"pinout: unknown step '{line.strip()}' in {case}")


def pad_rows(side, components, nets):
    """One row per pad, in package pin order."""
    pads = {name: value for name, value in components.items() if value[0] in CELLS}
    rows = {}
    by_side = {"north": [], "east": [], "south": [], "west": []}
    for name, (cell, x, y, orient) in pads.items():
        bond = components.get("IO_BOND_" + name)
        if bond is None:
            sys.exit(f"pinout: pad {name} has no bond pad")
        centre_x = bond[1] + BOND_PAD_UM / 2
        centre_y = bond[2] + BOND_PAD_UM / 2
        gaps = {"west": centre_x, "east": side - centre_x, "south": centre_y, "north": side - centre_y}
        edge = min(gaps, key=gaps.get)
        along = centre_y if edge in ("west", "east") else centre_x
        by_side[edge].append((along, name, cell, centre_x, centre_y))

    # Pin 1 is the north end of the west side; pins count counter-clockwise
    # seen from above: west north to south, south west to east, east south
    # to north, north east to west.
    order = [("west", True), ("south", False), ("east", False), ("north", True)]
    pin = 0
    for edge, descending in order:
        members = sorted(by_side[edge], reverse=descending)
        if len(members) != PADS_PER_SIDE:
            sys.exit(f"pinout: {len(members)} pads on the {edge} side, not {PADS_PER_SIDE}")
        for along, name, cell, centre_x, centre_y in members:
            pin += 1
            signal = nets.get("IO_BOND_" + name)
            if signal is None:
                sys.exit(f"pinout: no net on the bond pad of {name}")
            direction, drive, domain = CELLS[cell]
            base = re.sub(r"\[\d+\]$", "", signal)
            if base not in FUNCTIONS:
                sys.exit(f"pinout: no function known for {signal} on {name}")
            function = FUNCTIONS[base]
            if re.search(r"\[\d+\]$", signal):
                function += " bit " + re.search(r"\[(\d+)\]$", signal).group(1)
            function += SCAN_IN.get(signal, "") + SCAN_OUT.get(signal, "")
            rows[pin] = [str(pin), edge, name, cell, signal, direction, drive, domain,
                         f"{centre_x:.1f}", f"{centre_y:.1f}", function]
    return rows


def write_table(rows, path, side, source):
    """The table as reStructuredText."""
    table = [COLUMNS] + [rows[pin] for pin in sorted(rows)]
    widths = [max(len(row[column]) for row in table) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    counts = {}
    for row in rows.values():
        counts[row[3]] = counts.get(row[3], 0) + 1
    east = sorted(int(row[0]) for row in rows.values() if row[1] == "east")
    data = [int(row[0]) for row in rows.values() if row[4].startswith("rfdac_")]
    flanking = [pin for pin in east if rows[pin][4] in ("IOVDD", "IOVSS")
                and (pin < min(data) or pin > max(data))]
    with open(path, "w") as handle:
        handle.write("Pad list and pinout\n===================\n\n")
        handle.write(
            "This file is generated by ``scripts/pinout.py`` from the final DEF, and ``make handoff``\n"
            "fails when the layout's pads and pins differ from release 1.3's pinout. Do not edit it by\n"
            f"hand. It was written from ``{source}``.\n\n")
        handle.write(
            f"The die is {side:,.0f} um square, with 20 pads on each side, in an 80-pin LQFP. Pin 1 is the\n"
            "north end of the west side, and the pins count counter-clockwise seen from above: the west\n"
            "side from north to south, the south side from west to east, the east side from south to\n"
            "north and the north side from east to west. Each pin is bonded to the pad of the same row.\n"
            "The bond pad centre is in die coordinates, with the origin at the south-west corner of the\n"
            "die, and every bond pad is 70 by 70 um.\n\n")
        handle.write(
            "Inputs are 3.3 V CMOS. Outputs are 30 mA pads, each for a board load of 8 pF at most. The\n"
            "signal pads run from the IO supply and meet the core at its supply. The IO supply pads\n"
            f"on pins {', '.join(str(pin) for pin in flanking)} flank the RF DAC bank (pins {min(data)} to "
            f"{max(data)}).\n\n")
        handle.write(".. table:: Pads by package pin\n\n")
        for row in [rule, line(COLUMNS), rule] + [line(rows[pin]) for pin in sorted(rows)] + [rule]:
            handle.write(("   " + row).rstrip() + "\n")
        handle.write("\nPads by cell: " + ", ".join(f"{count} ``{cell}``" for cell, count in sorted(counts.items()))
                     + ".\n")


def read_table(path):
    """Rows of a committed table, by pin."""
    lines = open(path).read().splitlines()
    rules = [number for number, text in enumerate(lines) if re.match(r"^\s*=+(\s+=+)+\s*$", text)]
    if len(rules) < 3:
        sys.exit(f"pinout: no table in {path}")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
    rows = {}
    for text in lines[rules[1] + 1:rules[2]]:
        cells = []
        for number, (start, end) in enumerate(spans):
            stop = None if number == len(spans) - 1 else spans[number + 1][0]
            cells.append(text[start:stop].strip())
        rows[int(cells[0])] = cells
    return rows


def compare(rows, committed):
    """Differences between the layout's rows and the committed ones."""
    differences = []
    for pin in sorted(set(rows) | set(committed)):
        if pin not in rows or pin not in committed:
            differences.append(f"pin {pin} is in one table only")
            continue
        for column, name in enumerate(COLUMNS):
            if rows[pin][column] != committed[pin][column]:
                differences.append(f"pin {pin} {name}: '{committed[pin][column]}' committed, "
                                   f"'{rows[pin][column]}' in the layout")
    return differences


def main():
    parser = argparse.ArgumentParser(description="pad list and pinout from the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", help="committed table that the layout must match")
    parser.add_argument("--damage", help="case file that moves or swaps pads before the check")
    arguments = parser.parse_args()

    committed = read_table(arguments.check) if arguments.check else None
    print(f"pinout: reading {arguments.def_file}")
    side, components, nets = read_def(arguments.def_file)
    if arguments.damage:
        damage(components, arguments.damage)
    rows = pad_rows(side, components, nets)
    print(f"pinout: {len(rows)} pads on a die of {side:.0f} um")
    digest = hashlib.sha256()
    with open(arguments.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    source = f"{os.path.basename(arguments.def_file)}, SHA-256 {digest.hexdigest()[:12]}"
    write_table(rows, arguments.output, side, source)
    print(f"pinout: wrote {arguments.output}")

    if committed is not None:
        differences = compare(rows, committed)
        for text in differences:
            print("pinout: " + text)
        if differences:
            print(f"pinout: {len(differences)} differences between the layout and {arguments.check}: FAIL")
            sys.exit(1)
        print(f"pinout: the layout matches {arguments.check}: PASS")


if __name__ == "__main__":
    main()
