#!/usr/bin/env python3
"""Floorplan kept from the base layout"""

import argparse
import hashlib
import sys
from collections import Counter

NAME = "same floorplan"
SHOWN = 5

# Special wiring: clauses that start a wire or a shape, and the keywords
# that stay inside one
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SHAPES = {"RECT", "POLYGON", "VIA"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class DefError(Exception):
    pass


def statements(lines):
    """Yield each statement of a section, from its dash to its semicolon."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise DefError(f"statement without an end: {' '.join(text)[:80]}")


def block_masters(paths):
    """Return the masters of class BLOCK in the given LEF files."""
    masters = set()
    for path in paths:
        master = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif fields[:2] == ["CLASS", "BLOCK"] and master:
                masters.add(master)
    if not masters:
        raise DefError(f"no BLOCK master in {' '.join(paths)}")
    return masters


def pin_record(tokens):
    """Return a pin's net, direction, ports, shapes and place, without its status."""
    clauses = []
    for clause in " ".join(tokens[2:]).rstrip(" ;").split(" + "):
        words = clause.strip("+ ").split()
        if words and words[0] in ("PLACED", "FIXED", "COVER"):
            words[0] = "at"
        clauses.append(" ".join(words))
    if not any(clause.startswith("at ") for clause in clauses):
        raise DefError(f"pin {tokens[1]} is not placed")
    return ", ".join(clause for clause in clauses if clause)


def component_record(tokens, masters):
    """Return a macro's master, place and orientation, or None for other cells."""
    if len(tokens) < 3 or tokens[2] not in masters:
        return None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            x, y, orient = tokens[index + 2], tokens[index + 3], tokens[index + 5]
            return f"{tokens[2]} at ( {x} {y} ) {orient}"
    raise DefError(f"macro {tokens[1]} is not placed")


def special_net(tokens):
    """Split a special net into its own line and its wires and shapes."""
    net = tokens[1]
    head = []
    wires = []
    current = head
    status = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "+" and (following in WIRE_STATUS or following in SHAPES):
            if following in WIRE_STATUS:
                status = following
            current = [following]
            wires.append(current)
            index += 2
            continue
        if word == "+" and following in WIRE_OPTIONS and current is not head:
            current += [word, following]
            index += 2
            continue
        if word == "+":
            current = head
        if word == "NEW" and current is not head:
            if status is None:
                raise DefError(f"special net {net}: NEW before any wire")
            current = [status]
            wires.append(current)
            index += 1
            continue
        if word != ";":
            current.append(word)
        index += 1
    return net, " ".join(head), [f"{net} {' '.join(wire)}" for wire in wires]


def read_def(path, masters, role):
    """Read the outline, rows, pins, macros, supply wiring and vias of a DEF."""
    layout = {"path": path, "head": {}, "pins": {}, "macros": {}, "nets": {},
              "shapes": Counter(), "vias": {}}
    sections = {"PINS": [], "COMPONENTS": [], "SPECIALNETS": [], "VIAS": []}
    found = set()
    section = None
    print(f"{NAME}: reading {path}", flush=True)
    try:
        source = open(path)
    except OSError as error:
        raise DefError(f"no {role} DEF at {path}: {error.strerror}")
    with source:
        for line in source:
            if section is not None:
                if line.startswith("END "):
                    section = None
                elif section in sections:
                    sections[section].append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("UNITS", "DIEAREA"):
                layout["head"][words[0]] = " ".join(words)
            elif words[0] == "ROW" and len(words) > 2:
                layout["head"][f"ROW {words[1]}"] = " ".join(words[2:])
            elif len(words) >= 2 and words[-1] == ";" and words[1].isdigit():
                section = words[0]
                found.add(section)

    for wanted in ("UNITS", "DIEAREA"):
        if wanted not in layout["head"]:
            raise DefError(f"{path} has no {wanted} line")
    for wanted in ("PINS", "COMPONENTS", "SPECIALNETS"):
        if wanted not in found:
            raise DefError(f"{path} has no {wanted} section")

    for tokens in statements(sections["PINS"]):
        layout["pins"][tokens[1]] = pin_record(tokens)
    for tokens in statements(sections["COMPONENTS"]):
        record = component_record(tokens, masters)
        if record:
            layout["macros"][tokens[1]] = record
    for tokens in statements(sections["VIAS"]):
        layout["vias"][tokens[1]] = " ".join(tokens[2:])
    for tokens in statements(sections["SPECIALNETS"]):
        net, head, wires = special_net(tokens)
        layout["nets"][net] = head
        layout["shapes"].update(wires)

    if not layout["pins"] or not layout["macros"] or not layout["shapes"]:
        raise DefError(f"{path}: {len(layout['pins'])} pins, {len(layout['macros'])} macros, "
                       f"{sum(layout['shapes'].values())} supply shapes; a layout has all three")
    return layout


def used_vias(layout):
    """Return the definitions of the generated vias that the supply wiring uses."""
    used = {}
    for shape in layout["shapes"]:
        for word in shape.split():
            if word in layout["vias"]:
                used[word] = layout["vias"][word]
    return used


def digest(layout):
    lines = sorted(layout["shapes"].elements())
    lines += [f"{name} {value}" for name, value in sorted(used_vias(layout).items())]
    text = "\n".join(lines)
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def outline(layout):
    """Give the die's size in um, or its DIEAREA line where that is no rectangle."""
    units = layout["head"]["UNITS"].split()
    numbers = [word for word in layout["head"]["DIEAREA"].split() if word.lstrip("-").isdigit()]
    if len(units) < 4 or not units[3].isdigit() or len(numbers) != 4:
        return layout["head"]["DIEAREA"]
    x0, y0, x1, y1 = (int(number) / int(units[3]) for number in numbers)
    rows = sum(1 for key in layout["head"] if key.startswith("ROW "))
    return f"die {x1 - x0:g} x {y1 - y0:g} um, {rows} rows"


def compare_records(kind, base, build):
    """List the names that differ between two dictionaries of records."""
    differences = []
    for name in sorted(set(base) | set(build)):
        if name not in build:
            differences.append(f"{kind} {name}: {base[name]} in the base, missing here")
        elif name not in base:
            differences.append(f"{kind} {name}: not in the base, {build[name]} here")
        elif base[name] != build[name]:
            old, new = base[name].split(", "), build[name].split(", ")
            if len(old) == len(new):
                old, new = zip(*[(a, b) for a, b in zip(old, new) if a != b])
            differences.append(f"{kind} {name}: {', '.join(old)} in the base, {', '.join(new)} here")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF under test")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        masters = block_masters(arguments.lef)
        base = read_def(arguments.base, masters, "base")
        build = read_def(arguments.layout, masters, "final")
    except DefError as error:
        print(f"olney_pwg_same_floorplan FAIL {error}")
        print(f"{NAME}: FAIL, cannot compare")
        return 1

    # Compare units, outline and rows
    parts = {}
    parts["outline"] = compare_records("outline", base["head"], build["head"])

    # Compare pins: net, direction, layer, shape, place and orientation
    parts["pins"] = compare_records("pin", base["pins"], build["pins"])

    # Compare macros: master, place and orientation
    parts["macros"] = compare_records("macro", base["macros"], build["macros"])

    # Compare the supply wiring as a multiset of wires, vias and shapes
    grid = compare_records("supply net", base["nets"], build["nets"])
    for shape, count in sorted((base["shapes"] - build["shapes"]).items()):
        grid.append(f"supply shape missing here ({count}): {shape}")
    for shape, count in sorted((build["shapes"] - base["shapes"]).items()):
        grid.append(f"supply shape not in the base ({count}): {shape}")
    grid += compare_records("supply via", used_vias(base), used_vias(build))
    parts["power_grid"] = grid

    figures = {
        "outline": outline(base),
        "pins": f"{len(base['pins'])} pins",
        "macros": f"{len(base['macros'])} macros",
        "power_grid": f"{sum(base['shapes'].values())} supply shapes of {len(base['nets'])} nets, "
                      f"digest {digest(base)}",
    }

    with open(arguments.report, "w") as report:
        for part, differences in parts.items():
            report.writelines(line + "\n" for line in differences)

    failed = 0
    for part, differences in parts.items():
        if differences:
            failed += 1
            count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
            if part == "power_grid":
                figures[part] += f" in the base, {digest(build)} here"
            print(f"olney_pwg_same_{part} FAIL {count} in {figures[part]}")
            for line in differences[:SHOWN]:
                print(f"  {line}")
        else:
            print(f"olney_pwg_same_{part} PASS {figures[part]}, as in the base")
    if failed:
        parts_text = f"{failed} part differs" if failed == 1 else f"{failed} parts differ"
        print(f"{NAME}: FAIL, {parts_text} from {arguments.base}, list in {arguments.report}")
        return 1
    print(f"{NAME}: PASS against {arguments.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
