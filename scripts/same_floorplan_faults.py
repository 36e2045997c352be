#!/usr/bin/env python3
"""Damaged copies of a final DEF"""

import argparse
import re
import sys
from pathlib import Path

from check_same_floorplan import DefError, block_masters

NAME = "check faults"
MICRON_SHIFT = 1000

PLACE = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
STRAP = re.compile(r"^\s*NEW M5 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$")


def shift(line, dx, dy):
    """Move the place in a pin or component line."""
    found = PLACE.search(line)
    x, y = int(found.group(2)) + dx, int(found.group(3)) + dy
    return line[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + line[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        masters = block_masters(arguments.lef)
        source = open(arguments.layout)
    except (DefError, OSError) as error:
        print(f"{NAME}: FAIL, cannot read the layout: {error}")
        return 1

    out = Path(arguments.out)
    names = ("moved_pin", "moved_macro", "cut_strap")
    copies = {name: open(out / f"{name}.def", "w") for name in names}
    done = {}
    section = None
    pin = None
    net = None
    with source:
        for line in source:
            words = line.split()
            if words and words[0] in ("PINS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words and words[0] == "END":
                section = None
            changed = {}

            # Move the first signal pin by 1 um east
            if section == "PINS" and words[:1] == ["-"]:
                pin = words[1] if "SIGNAL" in words else None
            if section == "PINS" and pin and "moved_pin" not in done and PLACE.search(line):
                changed["moved_pin"] = shift(line, MICRON_SHIFT, 0)
                done["moved_pin"] = f"pin {pin} moved by 1 um east"

            # Move the first macro by 1 um east
            if section == "COMPONENTS" and "moved_macro" not in done and len(words) > 2 \
                    and words[0] == "-" and words[2] in masters:
                changed["moved_macro"] = shift(line, MICRON_SHIFT, 0)
                done["moved_macro"] = f"macro {words[1]} ({words[2]}) moved by 1 um east"

            # Remove the first M5 strap of VDD
            if section == "SPECIALNETS" and words[:1] == ["-"]:
                net = words[1]
            if section == "SPECIALNETS" and net == "VDD" and "cut_strap" not in done and STRAP.match(line):
                changed["cut_strap"] = ""
                done["cut_strap"] = f"VDD strap removed: {line.strip()}"

            for name, copy in copies.items():
                copy.write(changed.get(name, line))
    for copy in copies.values():
        copy.close()

    for name in names:
        if name not in done:
            print(f"{NAME}: FAIL, no place found for the fault {name} in {arguments.layout}")
            return 1
        print(f"{NAME}: {name}.def has {done[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
