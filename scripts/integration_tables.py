#!/usr/bin/env python3
"""Integration note tables"""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

NAME = "integration tables"
CORNERS = ("slow", "typical", "fast")
CONDITIONS = ("hand-off", "driven", "loaded")
CLOCKS = ("core_clk", "cfg_clk")

# Revisions: folder name under views and handoff, sign-off level, name in the
# tables, and the final DEF as the sign-off report names it
REVISIONS = (
    ("base", "olney_pwg", "base", "build/olney_pwg/final/olney_pwg.def"),
    ("eco", "olney_pwg_eco", "ECO", "build/olney_pwg/eco/final/olney_pwg.def"),
    ("metal", "olney_pwg_metal_eco", "metal ECO", "build/olney_pwg/metal/final/olney_pwg.def"),
    ("fast", "olney_pwg_fast", "1,056 MHz grade", "build/olney_pwg_fast/final/olney_pwg.def"),
)
LAYOUT_REVISIONS = ("base", "eco", "metal")
TITLES = {key: title for key, _, title, _ in REVISIONS}
LEVELS = {key: level for key, level, _, _ in REVISIONS}

# Port groups of the model check, as the tables name them
PORT_GROUPS = (
    ("inertial in", "inertial inputs"),
    ("inertial out", "``imu_ready``"),
    ("pose in", "pose inputs"),
    ("pose out", "``pose_ready``"),
    ("strobe in", "strobe inputs"),
    ("homography out", "homography outputs"),
    ("register in", "register port inputs"),
    ("register out", "register port outputs"),
)
CORE_GROUPS = PORT_GROUPS[:6]
ARRIVAL_GROUPS = (
    ("inertial", "core_clk", "inertial samples"),
    ("pose", "core_clk", "pose measurements"),
    ("strobe", "core_clk", "slice strobe"),
    ("homography", "core_clk", "homographies"),
    ("register", "cfg_clk", "register port"),
)
EXPECTED_PORTS = {
    "inertial in": ["imu_valid"] + [f"imu_data[{bit}]" for bit in range(128)],
    "pose in": ["pose_valid"] + [f"pose_data[{bit}]" for bit in range(256)],
    "strobe in": ["slice_strobe"] + [f"slice_index[{bit}]" for bit in range(7)],
    "register in": ["cfg_req", "cfg_we"] + [f"cfg_addr[{bit}]" for bit in range(16)]
    + [f"cfg_wdata[{bit}]" for bit in range(32)],
}

FLOAT = r"-?[0-9]+(?:\.[0-9]+)?"
SIGNED = r"[-+]?[0-9]+(?:\.[0-9]+)?"


class InputError(Exception):
    pass


def progress(text):
    print(f"{NAME}: {text}", file=sys.stderr, flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if not text.strip():
        raise InputError(f"empty file {path}")
    return text


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not a finite number")
    return value


# Read Tcl lists and dicts as the flow's scripts write them
def tcl_list(text, where):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise InputError(f"{where}: unbalanced braces")
            items.append(text[index + 1:end - 1])
            index = end
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            if text[end] in '{}"\\':
                raise InputError(f"{where}: cannot read the word at {text[index:index + 40]!r}")
            end += 1
        items.append(text[index:end])
        index = end
    return items


def tcl_dict(text, where):
    items = tcl_list(text, where)
    if len(items) % 2:
        raise InputError(f"{where}: odd number of words in a dict")
    return dict(zip(items[0::2], items[1::2]))


def rounded_equal(value, shown, where):
    """A figure that a log printed to 0.1 must agree with the file's."""
    if abs(value - shown) > 0.05 + 1e-6:
        raise InputError(f"{where}: the log gives {shown}, the file {value:.3f}")


# Format figures
def ps(value):
    return f"{value:,.1f}"


def signed(value):
    text = f"{value:+,.1f}"
    return "+0.0" if text == "-0.0" else text


def span(low, high):
    return f"{signed(low)} to {signed(high)}"


def names(keys):
    titles = [TITLES[key] for key in keys]
    return titles[0] if len(titles) == 1 else ", ".join(titles[:-1]) + " and " + titles[-1]


def group_revisions(keys, render):
    """Merge revisions whose rendered figures are the same, in order."""
    groups = []
    for key in keys:
        content = render(key)
        for group in groups:
            if group[1] == content:
                group[0].append(key)
                break
        else:
            groups.append(([key], content))
    return groups


def list_table(caption, header, rows, widths, source):
    lines = [f".. Generated by scripts/integration_tables.py from {source}", ""]
    lines.append(f".. list-table:: {caption}")
    lines.append("   :header-rows: 1")
    lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise InputError(f"table {caption!r}: a row of {len(row)} cells under {len(header)} headings")
        for position, cell in enumerate(row):
            if cell is None or str(cell).strip() == "":
                raise InputError(f"table {caption!r}: empty cell in row {row[0]!r}")
            lines.append(f"   {'* -' if position == 0 else '  -'} {cell}")
    lines.append("")
    return "\n".join(lines)


class Sources:
    def __init__(self, arguments):
        self.views_build = Path(arguments.views_build)
        self.release_build = Path(arguments.release_build)
        self.views_run = arguments.views_run
        self.layouts = arguments.layouts
        self.release_run = arguments.release_run
        self.unsigned = set(arguments.unsigned or ())
        self.cache = {}

    def views_dir(self, key):
        return self.views_build / "olney_pwg" / "views" / key

    def handoff_dir(self, key):
        return self.views_build / "olney_pwg" / "handoff" / key

    def once(self, name, reader):
        if name not in self.cache:
            self.cache[name] = reader()
        return self.cache[name]

    # Insertion delay of one mode and corner, with the log's rounded lines
    def insertion(self, key, mode, corner):
        def reader():
            path = self.views_dir(key) / f"insertion_{mode}_{corner}.txt"
            where = str(path)
            entries = tcl_dict(read_text(path), where)
            figures = {}
            for clock in CLOCKS:
                if clock not in entries:
                    raise InputError(f"{where}: no entry for {clock}")
                entry = tcl_dict(entries[clock], where)
                for field in ("early", "late", "flops"):
                    if field not in entry:
                        raise InputError(f"{where}: no {field} for {clock}")
                figures[clock] = {field: number(entry[field], where) for field in ("early", "late", "flops")}
            if "edges" not in entries:
                raise InputError(f"{where}: no clock edges")
            edges = {}
            for clock, pairs in tcl_dict(entries["edges"], where).items():
                sides = [tcl_list(pair, where) for pair in tcl_list(pairs, where)]
                if len(sides) != 2 or any(len(side) != 2 for side in sides):
                    raise InputError(f"{where}: the edges of {clock} are not a late and an early rise and fall")
                edges[clock] = [number(value, where) for side in sides for value in side]
            if set(edges) != set(CLOCKS):
                raise InputError(f"{where}: edges given for {', '.join(sorted(edges))}")
            figures["edges"] = edges

            log = self.views_dir(key) / f"insertion_{mode}_{corner}.log"
            pattern = re.compile(rf"^handoff sdc: {mode} {corner} (\w+) (\d+) flops, insertion ({FLOAT}) ps early, "
                                 rf"({FLOAT}) ps late, ({FLOAT}) ps mean$")
            seen = set()
            for line in read_text(log).splitlines():
                if not line.startswith("handoff sdc: "):
                    continue
                match = pattern.match(line)
                if not match or match.group(1) not in CLOCKS:
                    raise InputError(f"{log}: cannot read {line!r}")
                clock = match.group(1)
                entry = figures[clock]
                if int(match.group(2)) != entry["flops"]:
                    raise InputError(f"{log}: {clock} flop count differs from {path}")
                rounded_equal(entry["early"], float(match.group(3)), f"{log} {clock} early")
                rounded_equal(entry["late"], float(match.group(4)), f"{log} {clock} late")
                rounded_equal((entry["early"] + entry["late"]) / 2, float(match.group(5)), f"{log} {clock} mean")
                seen.add(clock)
            if seen != set(CLOCKS):
                raise InputError(f"{log}: no insertion line for {', '.join(sorted(set(CLOCKS) - seen))}")
            return figures
        return self.once(("insertion", key, mode, corner), reader)

    # Hand-off constraints of one mode and corner
    def sdc(self, key, mode, corner):
        def reader():
            path = self.handoff_dir(key) / f"olney_pwg_{mode}_{corner}.sdc"
            text = read_text(path)
            figures = {"transitions": {}, "periods": {}, "delays": {}, "bounds": set()}
            for number_line, line in enumerate(text.splitlines(), 1):
                where = f"{path}:{number_line}"
                if line.startswith("set_input_transition"):
                    match = re.match(rf"^set_input_transition -(rise|fall) -(max|min) ({FLOAT}) \[get_ports (\w+)\]$", line)
                    if not match:
                        raise InputError(f"{where}: cannot read {line!r}")
                    figures["transitions"][(match.group(4), match.group(1), match.group(2))] = float(match.group(3))
                elif line.startswith("create_clock"):
                    match = re.match(rf"^create_clock -name (\w+) -period ({FLOAT}) \[get_ports \w+\]$", line)
                    if not match:
                        raise InputError(f"{where}: cannot read {line!r}")
                    figures["periods"][match.group(1)] = float(match.group(2))
                elif re.match(r"^set_(input|output)_delay ", line):
                    match = re.match(rf"^(set_input_delay|set_output_delay) -clock (\w+) -(max|min) ({FLOAT}) (\[get_ports .+\]|\$\w+)$", line)
                    if not match:
                        raise InputError(f"{where}: cannot read {line!r}")
                    figures["delays"][(match.group(5), match.group(1), match.group(3))] = (match.group(2), float(match.group(4)))
                elif line.startswith("set_max_delay -ignore_clock_latency"):
                    match = re.match(rf"^set_max_delay -ignore_clock_latency ({FLOAT}) ", line)
                    if not match:
                        raise InputError(f"{where}: cannot read {line!r}")
                    figures["bounds"].add(float(match.group(1)))
            for clock in CLOCKS:
                if clock not in figures["periods"]:
                    raise InputError(f"{path}: no create_clock for {clock}")
                for edge in ("rise", "fall"):
                    for side in ("max", "min"):
                        if (clock, edge, side) not in figures["transitions"]:
                            raise InputError(f"{path}: no -{edge} -{side} input transition on {clock}")
            if len(figures["bounds"]) != 1:
                raise InputError(f"{path}: expected one bound of the resets and crossings, found {sorted(figures['bounds'])}")
            return figures
        return self.once(("sdc", key, mode, corner), reader)

    # Flat block's port slacks in each condition, and the arrival at the port registers
    def flat(self, key, corner):
        def reader():
            path = self.views_dir(key) / "check" / f"flat_{corner}.txt"
            where = str(path)
            conditions = tcl_dict(read_text(path), where)
            figures = {}
            for condition in CONDITIONS:
                if condition not in conditions:
                    raise InputError(f"{where}: no condition {condition}")
                parts = tcl_list(conditions[condition], where)
                if len(parts) != 2:
                    raise InputError(f"{where}: condition {condition} holds {len(parts)} parts, not 2")
                for credit, part in zip(("plain", "credit"), parts):
                    for group_key, slacks in tcl_dict(part, where).items():
                        ports = {port: number(slack, f"{where} {port}") for port, slack in tcl_dict(slacks, where).items()}
                        figures[(condition, credit, group_key)] = ports
            for condition in CONDITIONS:
                for group, _ in PORT_GROUPS:
                    for check in ("setup", "hold"):
                        for credit in ("plain", "credit"):
                            ports = figures.get((condition, credit, f"{group} {check}"))
                            if not ports:
                                raise InputError(f"{where}: no {group} {check} slacks in {condition}")

            # Check the worst figures against the log
            log = self.views_dir(key) / "check" / f"flat_{corner}.log"
            worst_line = re.compile(rf"^model check: {corner} +flat (\S+) +(\w+ (?:in|out) (?:setup|hold)) +worst +(\S+) ps, +(\S+) ps "
                                    r"with reconvergence pessimism removed, (\d+) ports$")
            arrival_line = re.compile(rf"^model check: {corner} +flat (\w+) +(\w+) port registers (\d+), clock arrival "
                                      rf"({SIGNED}) to ({SIGNED}) ps from the mean of ({FLOAT}) ps$")
            arrivals = {}
            checked = set()
            for line in read_text(log).splitlines():
                if " flat " not in line or not line.startswith(f"model check: {corner} "):
                    continue
                if " port registers " in line:
                    match = arrival_line.match(line)
                    if not match:
                        raise InputError(f"{log}: cannot read {line!r}")
                    arrivals[(match.group(1), match.group(2))] = {
                        "registers": int(match.group(3)), "low": float(match.group(4)),
                        "high": float(match.group(5)), "mean": float(match.group(6))}
                elif " worst " in line:
                    match = worst_line.match(line)
                    if not match:
                        raise InputError(f"{log}: cannot read {line!r}")
                    condition, group_key = match.group(1), match.group(2)
                    for credit, shown in (("plain", match.group(3)), ("credit", match.group(4))):
                        ports = figures.get((condition, credit, group_key), {})
                        if shown == "none" and ports:
                            raise InputError(f"{log}: {group_key} has no worst figure, the file has {len(ports)} ports")
                        if shown != "none" and not ports:
                            raise InputError(f"{log}: {group_key} in {condition} has a worst figure, the file no ports")
                        if ports:
                            rounded_equal(min(ports.values()), number(shown, str(log)), f"{log} {condition} {group_key}")
                    if int(match.group(5)) != len(figures.get((condition, "plain", group_key), {})):
                        raise InputError(f"{log}: port count of {group_key} in {condition} differs from {path}")
                    checked.add((condition, group_key))
            for condition in CONDITIONS:
                for group, _ in PORT_GROUPS:
                    for check in ("setup", "hold"):
                        if (condition, f"{group} {check}") not in checked:
                            raise InputError(f"{log}: no worst line of {group} {check} in {condition}")
            for group, clock, _ in ARRIVAL_GROUPS:
                if (group, clock) not in arrivals:
                    raise InputError(f"{log}: no port register arrival of {group} on {clock}")
            return {"slacks": figures, "arrivals": arrivals}
        return self.once(("flat", key, corner), reader)

    def worst(self, key, corner, group_key, condition="hand-off", credit="plain"):
        ports = self.flat(key, corner)["slacks"].get((condition, credit, group_key))
        if not ports:
            raise InputError(f"{self.views_dir(key)}: no {group_key} slacks at the {corner} corner")
        return min(ports.values())

    # Model check: the largest difference of every compared figure
    def model(self, key, corner):
        def reader():
            log = self.views_dir(key) / "check" / f"model_{corner}.log"
            pattern = re.compile(rf"^model check: {corner} +(\S+) +(\w+ (?:in|out) (?:setup|hold)) +flat +(\S+) model +(\S+) ps, "
                                 rf"largest difference +({SIGNED}) ps \(([^)]*)\)(.*)$")
            rows = {}
            verdict = None
            for line in read_text(log).splitlines():
                if not line.startswith(f"model check: {corner} "):
                    continue
                match = re.match(rf"^model check: {corner} (PASS|FAIL),", line)
                if match:
                    verdict = match.group(1)
                    continue
                if "largest difference" not in line:
                    continue
                match = pattern.match(line)
                if not match:
                    raise InputError(f"{log}: cannot read {line!r}")
                outcome = match.group(7).strip(" ,")
                if outcome not in ("pass", "not compared", "no path in either") and not outcome.startswith("FAIL"):
                    raise InputError(f"{log}: unknown outcome in {line!r}")
                rows[(match.group(1), match.group(2))] = {
                    "flat": match.group(3), "model": match.group(4), "difference": float(match.group(5)),
                    "port": match.group(6), "outcome": outcome}
            if verdict is None:
                raise InputError(f"{log}: no PASS or FAIL line")
            for condition in CONDITIONS:
                for group, _ in PORT_GROUPS:
                    for check in ("setup", "hold"):
                        row = rows.get((condition, f"{group} {check}"))
                        if row is None:
                            raise InputError(f"{log}: no figure of {group} {check} in {condition}")
                        if row["outcome"] != "pass" and not row["outcome"].startswith("FAIL"):
                            raise InputError(f"{log}: {group} {check} in {condition} was not compared")
            return {"rows": rows, "verdict": verdict}
        return self.once(("model", key, corner), reader)

    # Edges of the block's own drivers at the ports
    def driver_edges(self, key, corner):
        def reader():
            log = self.views_dir(key) / "check" / f"edges_{corner}.log"
            pattern = re.compile(rf"^model check: {corner} +driver edges at the (data inputs|clocks) \(([^)]*)\), "
                                 rf"late ({FLOAT}) to ({FLOAT}) ps$")
            ranges = {}
            for line in read_text(log).splitlines():
                if "driver edges" not in line:
                    continue
                match = pattern.match(line)
                if not match:
                    raise InputError(f"{log}: cannot read {line!r}")
                ranges[match.group(1)] = (float(match.group(3)), float(match.group(4)), match.group(2))
            for label in ("data inputs", "clocks"):
                if label not in ranges:
                    raise InputError(f"{log}: no driver edges at the {label}")
            return ranges
        return self.once(("edges", key, corner), reader)

    # Pins of the final DEF, read up to the end of its pins
    def pins(self, key):
        def reader():
            path = self.handoff_dir(key) / "olney_pwg.def"
            if not path.is_file():
                raise InputError(f"missing file {path}")
            die = None
            units = None
            pins = {}
            current = None
            in_pins = False
            with open(path) as file:
                for number_line, line in enumerate(file, 1):
                    words = line.split()
                    where = f"{path}:{number_line}"
                    if not in_pins:
                        if line.startswith("UNITS DISTANCE MICRONS"):
                            units = number(words[3], where)
                        elif line.startswith("DIEAREA"):
                            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line.strip())
                            if not match:
                                raise InputError(f"{where}: cannot read {line.strip()!r}")
                            die = [int(value) for value in match.groups()]
                        elif line.startswith("PINS "):
                            in_pins = True
                        continue
                    if line.startswith("END PINS"):
                        break
                    if words[:1] == ["-"]:
                        current = {"name": words[1], "shapes": [], "place": None,
                                   "use": words[words.index("USE") + 1] if "USE" in words else None}
                        pins[words[1]] = current
                    elif words[:2] == ["+", "LAYER"]:
                        match = re.match(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", line.strip())
                        if not match or current is None:
                            raise InputError(f"{where}: cannot read {line.strip()!r}")
                        current["shapes"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
                    elif words[:1] == ["+"] and words[1] in ("PLACED", "FIXED"):
                        match = re.match(r"^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$", line.strip())
                        if not match or current is None:
                            raise InputError(f"{where}: cannot read {line.strip()!r}")
                        if match.group(3) != "N":
                            raise InputError(f"{where}: pin orientation {match.group(3)} is not read")
                        current["place"] = (int(match.group(1)), int(match.group(2)))
                    elif words[:2] == ["+", "PORT"]:
                        continue
                    else:
                        raise InputError(f"{where}: cannot read {line.strip()!r}")
                else:
                    raise InputError(f"{path}: no END PINS")
            if die is None or units is None:
                raise InputError(f"{path}: no DIEAREA or UNITS before the pins")
            for pin in pins.values():
                if pin["place"] is None or not pin["shapes"]:
                    raise InputError(f"{path}: pin {pin['name']} has no place or shape")
            return {"die": die, "units": units, "pins": pins}
        return self.once(("pins", key), reader)

    # Scan chains: the stitch step's log and the scan shift check's trace
    def stitch(self, build):
        def reader():
            log = self.views_build / build / "logs" / "7_stitch.log"
            chains = {}
            counts = None
            for line in read_text(log).splitlines():
                if not line.startswith("scan stitch: "):
                    continue
                match = re.match(r"^scan stitch: (\d+) core_clk flops, (\d+) cfg_clk flops$", line)
                if match:
                    counts = (int(match.group(1)), int(match.group(2)))
                    continue
                match = re.match(r"^scan stitch: chain (\d+), (\d+) flops, \S+ to \S+$", line)
                if match:
                    chains[int(match.group(1))] = int(match.group(2))
                    continue
                if not line.startswith("scan stitch: core_clk chains "):
                    raise InputError(f"{log}: cannot read {line!r}")
            if counts is None or sorted(chains) != list(range(9)):
                raise InputError(f"{log}: expected the flop counts and chains 0 to 8")
            if sum(chains[chain] for chain in range(8)) != counts[0] or chains[8] != counts[1]:
                raise InputError(f"{log}: chain lengths do not add up to the flop counts")
            return {"chains": chains, "counts": counts}
        return self.once(("stitch", build), reader)

    def scan_shift(self, folder):
        def reader():
            table = folder / "chains.tsv"
            rows = {}
            for line in read_text(table).splitlines():
                fields = line.split("\t")
                if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]):
                    raise InputError(f"{table}: cannot read {line!r}")
                rows[int(fields[0])] = {"length": int(fields[1]), "inverting": fields[2] == "1", "status": fields[3]}
            log = folder / "sim.log"
            text = read_text(log)
            if not re.search(r"^SCAN SHIFT PASS$", text, re.MULTILINE):
                raise InputError(f"{log}: no SCAN SHIFT PASS line")
            for chain, row in rows.items():
                match = re.search(rf"^scan_shift_tb: chain {chain}, (\d+) flops, (inverting|not inverting), (\d+) bits checked, "
                                  r"(\d+) lost$", text, re.MULTILINE)
                if not match:
                    raise InputError(f"{log}: no result of chain {chain}")
                if int(match.group(1)) != row["length"] or (match.group(2) == "inverting") != row["inverting"]:
                    raise InputError(f"{log}: chain {chain} differs from {table}")
                if row["status"] != "whole" or int(match.group(4)) != 0:
                    raise InputError(f"{log}: chain {chain} is broken or lost bits")
            if sorted(rows) != list(range(9)):
                raise InputError(f"{table}: expected chains 0 to 8")
            return rows
        return self.once(("scan_shift", str(folder)), reader)

    # Sign-off report of one level
    def report(self, key):
        if key in self.unsigned:
            raise InputError(f"{TITLES[key]} is given as unsigned, and this table or figure needs its sign-off report")
        def reader():
            path = self.release_build / "signoff" / LEVELS[key] / "report.json"
            try:
                report = json.loads(read_text(path))
            except json.JSONDecodeError as error:
                raise InputError(f"{path}: {error}") from None
            for field in ("verdict", "figures", "checks", "inputs"):
                if field not in report:
                    raise InputError(f"{path}: no {field}")
            return report
        return self.once(("report", key), reader)

    def report_item(self, key, check, item):
        report = self.report(key)
        where = f"{self.release_build / 'signoff' / LEVELS[key] / 'report.json'}"
        if check not in report["checks"]:
            raise InputError(f"{where}: no {check} check")
        for entry in report["checks"][check].get("items", []):
            if entry.get("name") == item:
                if entry.get("status") != "pass":
                    raise InputError(f"{where}: {check} item {item} is {entry.get('status')}, not pass")
                return entry["text"]
        raise InputError(f"{where}: no {check} item {item}")

    def slack(self, key, item):
        text = self.report_item(key, "slack", item)
        match = re.match(rf"^({FLOAT}) ns \(at least 0\), (.+)$", text)
        if not match:
            raise InputError(f"{LEVELS[key]} slack {item}: cannot read {text!r}")
        return float(match.group(1)) * 1000, match.group(2)

    # Static drop of one rail; the supply voltage comes from the report's
    # unrounded figures, since the item's millivolts are rounded to 0.01
    def drop(self, key, rail):
        text = self.report_item(key, "ir", f"drop/{rail}")
        match = re.match(rf"^({FLOAT}) % \(at most ({FLOAT})\), ({FLOAT}) mV at ", text)
        if not match:
            raise InputError(f"{LEVELS[key]} ir drop/{rail}: cannot read {text!r}")
        percent, limit, millivolts = (float(value) for value in match.groups())
        figures = self.report(key)["figures"]
        for name in ("ir_drop_mv", "ir_drop_pct"):
            if not isinstance(figures.get(name), (int, float)) or figures[name] <= 0:
                raise InputError(f"{LEVELS[key]}: no figure {name} in the report")
        supply = round(figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100, 1)
        if abs(millivolts / percent * 100 - supply) > 1.0:
            raise InputError(f"{LEVELS[key]} ir drop/{rail}: {millivolts} mV at {percent}% does not fit a {supply} mV supply")
        limit_mv = limit / 100 * supply
        return {"percent": percent, "limit_percent": limit, "mv": millivolts, "limit_mv": limit_mv,
                "left_mv": limit_mv - millivolts, "left_percent": (limit_mv - millivolts) / supply * 100}

    def power(self, key):
        text = self.report_item(key, "power", "total")
        match = re.match(rf"^({FLOAT}) mW on the run (\S+), mode (\w+), corner (\w+)$", text)
        if not match:
            raise InputError(f"{LEVELS[key]} power total: cannot read {text!r}")
        return float(match.group(1)), match.group(2), match.group(4)

    # The ECO step's own timing of the base layout
    def eco_timing(self):
        def reader():
            log = self.release_build / "olney_pwg" / "eco" / "logs" / "eco.log"
            figures = {}
            for line in read_text(log).splitlines():
                match = re.match(rf"^eco: base func (slow|fast) (setup|hold) WNS TNS ({FLOAT}) ({FLOAT}) ps$", line)
                if match:
                    figures[(match.group(1), match.group(2))] = float(match.group(3))
            for needed in (("slow", "setup"), ("fast", "hold")):
                if needed not in figures:
                    raise InputError(f"{log}: no line of the base's {needed[1]} at the {needed[0]} corner")
            return figures
        return self.once(("eco",), reader)

    # Tie the views to the layouts that the sign-off judged
    def check_layouts(self):
        for key, level, _, def_name in REVISIONS:
            path = self.handoff_dir(key) / "olney_pwg.def"
            if not path.is_file():
                raise InputError(f"missing file {path}")
            digest = file_digest(path)
            if key in self.unsigned:
                # A revision without a sign-off report: its views must hold
                # the release build's final DEF
                final = self.release_build / Path(def_name).relative_to("build")
                if not final.is_file():
                    raise InputError(f"missing file {final}")
                if file_digest(final) != digest:
                    raise InputError(f"{path} is not the final DEF of {TITLES[key]} in {self.release_build}")
                progress(f"{TITLES[key]}: the views' DEF is the final DEF of run {self.release_run}, which has no sign-off report here")
                continue
            inputs = self.report(key)["inputs"]
            if def_name not in inputs:
                raise InputError(f"{level} report: no input {def_name}")
            if inputs[def_name] != digest:
                raise InputError(f"{path} is not the layout that run {self.release_run} signed off as {level}")
            progress(f"{TITLES[key]}: the views' DEF is the one that run {self.release_run} signed off")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def views_source(sources):
    return f"run {sources.views_run}'s views on the {sources.layouts}"


# Timing and drop of the final layouts
def table_signoff(sources):
    keys = LAYOUT_REVISIONS
    rows = [
        ["setup slack, functional mode, SS"] + [f"{signed(sources.slack(key, 'setup/func/SS')[0])} ps" for key in keys],
        ["hold slack at FF, both modes"] + [f"{signed(sources.slack(key, 'hold/func/FF')[0])} ps" for key in keys],
    ]
    for key in keys:
        if abs(sources.slack(key, "hold/shift/FF")[0] - sources.slack(key, "hold/func/FF")[0]) > 0.05:
            raise InputError(f"{LEVELS[key]}: hold at FF differs between the modes")
    cells = []
    for key in keys:
        vdd, vss = sources.drop(key, "VDD"), sources.drop(key, "VSS")
        cells.append(f"{vdd['mv']:.2f} mV ({vdd['percent']:.2f}%) and {vss['mv']:.2f} mV ({vss['percent']:.2f}%)")
    rows.append(["static drop, ``VDD`` and ``VSS``"] + cells)
    return list_table(f"Timing and drop of the final layouts, run {sources.release_run}",
                      ["Figure"] + [TITLES[key] for key in keys], rows, [31, 23, 23, 23],
                      f"run {sources.release_run}'s sign-off reports")


# Insertion delay at the flops
def insertion_rows(sources, key):
    for corner in CORNERS:
        if sources.insertion(key, "func", corner) != sources.insertion(key, "shift", corner):
            raise InputError(f"{TITLES[key]}: the insertion delay differs between the modes at the {corner} corner")
    rows = []
    for corner in CORNERS:
        figures = sources.insertion(key, "func", corner)
        row = [corner]
        for clock in CLOCKS:
            early, late = figures[clock]["early"], figures[clock]["late"]
            row += [ps(early), ps(late), ps((early + late) / 2)]
        rows.append(row)
    return rows


def table_insertion(sources, keys):
    blocks = []
    for group, rows in group_revisions(keys, lambda key: insertion_rows(sources, key)):
        counts = sources.insertion(group[0], "func", "slow")
        caption = (f"Insertion delay at the flops, {names(group)}, {views_source(sources)} (ps; "
                   f"{int(counts['core_clk']['flops']):,} ``core_clk`` and {int(counts['cfg_clk']['flops']):,} ``cfg_clk`` flops)")
        header = ["Corner"] + [f"``{clock}`` {field}" for clock in CLOCKS for field in ("early", "late", "mean")]
        blocks.append(list_table(caption, header, rows, [16, 14, 14, 14, 14, 14, 14], views_source(sources)))
    return "\n".join(blocks)


# Clock edges in the hand-off constraints
def edge_rows(sources, key):
    rows = []
    for corner in CORNERS:
        transitions = sources.sdc(key, "func", corner)["transitions"]
        if transitions != sources.sdc(key, "shift", corner)["transitions"]:
            raise InputError(f"{TITLES[key]}: the clock edges differ between the modes at the {corner} corner")
        row = [corner]
        for clock in CLOCKS:
            late = [transitions[(clock, edge, "max")] for edge in ("rise", "fall")]
            early = [transitions[(clock, edge, "min")] for edge in ("rise", "fall")]
            row.append(f"{ps(late[0])} / {ps(late[1])} ({ps(early[0])} / {ps(early[1])})")
        rows.append(row)

        # The constraints must carry the edges that the insertion was measured with
        measured = sources.insertion(key, "func", corner)["edges"]
        for clock in CLOCKS:
            shown = [transitions[(clock, edge, side)] for side in ("max", "min") for edge in ("rise", "fall")]
            for value, reference in zip(shown, measured[clock]):
                rounded_equal(reference, value, f"{TITLES[key]} {corner} {clock} edge")
    return rows


def table_edges(sources, keys):
    blocks = []
    for group, rows in group_revisions(keys, lambda key: edge_rows(sources, key)):
        caption = f"Clock edges in the hand-off constraints, {names(group)}, {views_source(sources)} (ps)"
        header = ["Corner", "``core_clk`` rise / fall, late (early)", "``cfg_clk`` rise / fall, late (early)"]
        blocks.append(list_table(caption, header, rows, [20, 40, 40], views_source(sources)))
    return "\n".join(blocks)


# Clock arrival at the port registers against the mean
def arrival_columns(sources, key):
    columns = []
    for corner in CORNERS:
        arrivals = sources.flat(key, corner)["arrivals"]
        mean = sources.insertion(key, "func", corner)
        column = []
        for group, clock, _ in ARRIVAL_GROUPS:
            entry = arrivals[(group, clock)]
            rounded_equal((mean[clock]["early"] + mean[clock]["late"]) / 2, entry["mean"], f"{TITLES[key]} {corner} {group} mean")
            column.append((entry["registers"], span(entry["low"], entry["high"])))
        columns.append(column)
    return columns


def table_arrival(sources, keys):
    groups = group_revisions(keys, lambda key: arrival_columns(sources, key))
    header = ["Port group", "Registers"]
    for group, _ in groups:
        prefix = f"{names(group)}, " if len(groups) > 1 else ""
        header += [f"{prefix}{corner}" for corner in CORNERS]
    rows = []
    for index, (_, _, title) in enumerate(ARRIVAL_GROUPS):
        registers = {columns[0][index][0] for _, columns in groups}
        if len(registers) != 1:
            raise InputError(f"{title}: the revisions differ in their number of port registers")
        row = [title, f"{registers.pop():,}"]
        for _, columns in groups:
            row += [column[index][1] for column in columns]
        rows.append(row)
    caption = f"Clock arrival at the port registers against the mean, {names(keys)}, {views_source(sources)} (ps)"
    widths = [20, 10] + [70 // (len(header) - 2)] * (len(header) - 2)
    widths[0] += 100 - sum(widths)
    return list_table(caption, header, rows, widths, views_source(sources))


# Worst port slack, hand-off condition, without reconvergence credit
def slack_columns(sources, key, check):
    return [[ps(sources.worst(key, corner, f"{group} {check}")) for group, _ in PORT_GROUPS] for corner in CORNERS]


def table_slack(sources, keys, check):
    groups = group_revisions(keys, lambda key: slack_columns(sources, key, check))
    header = ["Port group"]
    for group, _ in groups:
        header += [f"{names(group)}, {corner}" for corner in CORNERS]
    rows = []
    for index, (_, title) in enumerate(PORT_GROUPS):
        row = [title]
        for _, columns in groups:
            row += [column[index] for column in columns]
        rows.append(row)
    caption = f"Worst port {check} slack, {views_source(sources)} (ps)"
    widths = [22] + [78 // (len(header) - 1)] * (len(header) - 1)
    widths[0] += 100 - sum(widths)
    return list_table(caption, header, rows, widths, views_source(sources))


# Model check: largest difference at any port
def table_model(sources, keys):
    rows = []
    for key in keys:
        row = [TITLES[key]]
        for corner in CORNERS:
            model = sources.model(key, corner)
            if model["verdict"] != "PASS":
                raise InputError(f"{TITLES[key]}: the model check at the {corner} corner did not pass")
            compared = [row_data for row_data in model["rows"].values() if row_data["outcome"] == "pass"]
            largest = max(compared, key=lambda entry: abs(entry["difference"]))
            row.append(f"{signed(largest['difference'])} (``{largest['port']}``)")
        rows.append(row)
    caption = f"Model check, largest difference at any port, model minus flat block, {views_source(sources)} (ps)"
    return list_table(caption, ["Revision", "slow", "typical", "fast"], rows, [22, 26, 26, 26], views_source(sources))


# Pins by edge and layer
def pin_rows(sources, key):
    data = sources.pins(key)
    units = data["units"]
    x0, y0, x1, y1 = data["die"]
    buses = {}
    for name in data["pins"]:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    sides = {}
    for name, pin in data["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"{TITLES[key]}: signal pin {name} has {len(pin['shapes'])} shapes")
        layer, left, bottom, right, top = pin["shapes"][0]
        x, y = pin["place"]
        box = (x + left, y + bottom, x + right, y + top)
        distances = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
        side = min(distances, key=distances.get)
        if distances[side] != 0:
            raise InputError(f"{TITLES[key]}: pin {name} does not touch the die's edge")
        position = (y if side in ("west", "east") else x) / units
        sides.setdefault((side, layer), []).append((position, name))
    rows = []
    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    for (side, layer), entries in sorted(sides.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        entries.sort()

        # Name the pins, a whole bus by its width
        grouped = {}
        for _, name in entries:
            match = re.match(r"^(\w+)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            grouped.setdefault(base, []).append(bit)
        labels = []
        for base, bits in grouped.items():
            if bits == [None]:
                labels.append(f"``{base}``")
            elif set(bits) == buses[base]:
                labels.append(f"``{base}`` ({len(bits)})" if len(bits) > 1 else f"``{base}[{bits[0]}]``")
            else:
                labels.append(f"``{base}[{','.join(str(bit) for bit in sorted(bits, reverse=True))}]``")

        # Give the positions as runs, naming a lone pin
        runs = [[entries[0]]]
        for entry in entries[1:]:
            if entry[0] - runs[-1][-1][0] > 5.0:
                runs.append([entry])
            else:
                runs[-1].append(entry)
        places = []
        for run in runs:
            if len(run) == 1:
                places.append(f"{run[0][0]:.1f} (``{run[0][1]}``)")
            else:
                places.append(f"{run[0][0]:.1f} to {run[-1][0]:.1f}")
        axis = "y" if side in ("west", "east") else "x"
        rows.append([side, layer, ", ".join(labels), f"{axis} " + ", ".join(places)])
    return rows


def table_pins(sources, keys):
    blocks = []
    for group, rows in group_revisions(keys, lambda key: pin_rows(sources, key)):
        caption = f"Pins by edge and layer, {names(group)}, final DEFs of run {sources.views_run}'s views"
        blocks.append(list_table(caption, ["Edge", "Layer", "Pins", "Position (um)"], rows, [10, 8, 46, 36],
                                 f"the final DEFs that run {sources.views_run}'s views copied"))
    return "\n".join(blocks)


# Scan chains
def table_scan(sources):
    folders = {
        "base": sources.release_build / "checks" / "scan_shift",
        "fast": sources.release_build / "olney_pwg_fast" / "checks" / "scan_shift",
    }
    builds = {"base": "olney_pwg", "fast": "olney_pwg_fast"}
    tables = {}
    for key in ("base", "fast"):
        traced = sources.scan_shift(folders[key])
        stitched = sources.stitch(builds[key])
        for chain, row in traced.items():
            if stitched["chains"][chain] != row["length"]:
                raise InputError(f"{TITLES[key]}: chain {chain} holds {row['length']} flops in the netlist, "
                                 f"{stitched['chains'][chain]} in the stitch log")
        tables[key] = traced
    if tables["base"] != tables["fast"]:
        raise InputError("the base's and the grade's chains differ; give them tables of their own")

    # Give the core_clk chains of one length and polarity one row
    traced = tables["base"]
    rows = []
    runs = []
    for chain in range(8):
        shape = (traced[chain]["length"], traced[chain]["inverting"])
        if runs and runs[-1][1] == shape:
            runs[-1][0].append(chain)
        else:
            runs.append(([chain], shape))
    runs.append(([8], (traced[8]["length"], traced[8]["inverting"])))
    for chains, (length, inverting) in runs:
        bits = f"{chains[-1]}:{chains[0]}" if len(chains) > 1 else f"{chains[0]}"
        rows.append([f"``scan_in[{bits}]``", f"``scan_out[{bits}]``", "``cfg_clk``" if chains == [8] else "``core_clk``",
                     f"{length:,} each" if len(chains) > 1 else f"{length:,}", "yes" if inverting else "no"])
    caption = (f"Scan chains of the base and the 1,056 MHz grade, run {sources.release_run}'s scan shift check "
               f"on the final netlists")
    return list_table(caption, ["Input", "Output", "Clock", "Length", "Inverted at the output"], rows, [20, 20, 16, 24, 20],
                      f"run {sources.release_run}'s scan shift check and the stitch logs")


# Static drop budget
def drop_rows(sources, key):
    rows = []
    for rail in ("VDD", "VSS"):
        drop = sources.drop(key, rail)
        left_mv, left_percent = drop["left_mv"], drop["left_percent"]
        rows.append([f"``{rail}``", f"{drop['limit_mv']:.1f} mV ({drop['limit_percent']:g}%)",
                     f"{drop['mv']:.2f} mV ({drop['percent']:.2f}%)", f"{left_mv:.2f} mV ({left_percent:.2f}%)"])
    return rows


def table_drop(sources, keys):
    blocks = []
    for group, rows in group_revisions(keys, lambda key: drop_rows(sources, key)):
        caption = f"Static drop budget, {names(group)}, run {sources.release_run}"
        blocks.append(list_table(caption, ["Rail", "Limit", "Block", "Left for the top"], rows, [16, 28, 28, 28],
                                 f"run {sources.release_run}'s sign-off reports"))
    return "\n".join(blocks)


# The 1,056 MHz grade against the base
def smallest(sources, key, corner, check, groups=PORT_GROUPS):
    figures = [(sources.worst(key, corner, f"{group} {check}"), title) for group, title in groups]
    return min(figures)


def table_grade(sources):
    base, grade = "base", "fast"
    rows = []
    periods = [sources.sdc(key, "func", "slow")["periods"] for key in (base, grade)]
    rows.append(["``core_clk`` period"] + [f"{ps(period['core_clk'])} ps" for period in periods])
    rows.append(["``cfg_clk`` period"] + [f"{period['cfg_clk'] / 1000:.1f} ns" for period in periods])
    bounds = [next(iter(sources.sdc(key, "func", "slow")["bounds"])) for key in (base, grade)]
    rows.append(["Reset and crossing bounds"] + [f"{bound:,.0f} ps" if bound == int(bound) else f"{ps(bound)} ps" for bound in bounds])
    cells = []
    for key in (base, grade):
        figures = sources.insertion(key, "func", "slow")["core_clk"]
        early, late = figures["early"], figures["late"]
        cells.append(f"{ps(early)} / {ps(late)} / {ps((early + late) / 2)} ps")
    rows.append(["``core_clk`` insertion at the slow corner, early / late / mean"] + cells)
    cells = []
    for key in (base, grade):
        arrivals = sources.flat(key, "slow")["arrivals"]
        entries = [arrivals[(group, clock)] for group, clock, _ in ARRIVAL_GROUPS]
        cells.append(f"{span(min(entry['low'] for entry in entries), max(entry['high'] for entry in entries))} ps")
    rows.append(["Port registers against the mean, slow corner"] + cells)
    cells = []
    for key in (base, grade):
        value, title = smallest(sources, key, "slow", "setup")
        cells.append(f"{ps(value)} ps, {title}")
    rows.append(["Smallest port setup margin, slow corner"] + cells)
    cells = []
    for key in (base, grade):
        value, title = smallest(sources, key, "fast", "hold")
        cells.append(f"{ps(value)} ps, {title}")
    rows.append(["Smallest port hold margin, fast corner"] + cells)
    rows.append([f"Power at TT on the workload (estimate), run {sources.release_run}"]
                + [f"{sources.power(key)[0]:.1f} mW" for key in (base, grade)])
    cells = []
    for key in (base, grade):
        vdd, vss = sources.drop(key, "VDD"), sources.drop(key, "VSS")
        cells.append(f"{vdd['mv']:.2f} mV ({vdd['percent']:.2f}%) and {vss['mv']:.2f} mV ({vss['percent']:.2f}%)")
    rows.append([f"Static drop, ``VDD`` and ``VSS``, run {sources.release_run}"] + cells)
    cells = []
    for key in (base, grade):
        left = []
        for rail in ("VDD", "VSS"):
            drop = sources.drop(key, rail)
            left.append(f"{drop['left_mv']:.2f} mV ({drop['left_percent']:.2f}%)")
        cells.append(" and ".join(left))
    rows.append([f"Drop left for the top, ``VDD`` and ``VSS``, run {sources.release_run}"] + cells)
    cells = []
    for key in (base, grade):
        largest = None
        for corner in CORNERS:
            for entry in sources.model(key, corner)["rows"].values():
                if entry["outcome"] == "pass" and (largest is None or abs(entry["difference"]) > abs(largest[0])):
                    largest = (entry["difference"], corner)
        cells.append(f"{abs(largest[0]):.1f} ps, at the {largest[1]} corner")
    rows.append(["Model check, largest difference"] + cells)
    caption = f"What differs for the top, {views_source(sources)} unless a row names run {sources.release_run}"
    return list_table(caption, ["Item", f"Base revision, {sources.layouts}", "1,056 MHz grade"], rows, [34, 33, 33],
                      f"{views_source(sources)} and run {sources.release_run}'s sign-off reports")


def table_grade_setup(sources):
    base, grade = "base", "fast"
    period = {key: sources.sdc(key, "func", "slow")["periods"]["core_clk"] for key in (base, grade)}
    loss = period[base] - period[grade]
    rows = []
    for group, title in CORE_GROUPS:
        base_slack = sources.worst(base, "slow", f"{group} setup")
        rows.append([title, ps(base_slack), ps(base_slack - loss), ps(sources.worst(grade, "slow", f"{group} setup"))])
    caption = f"Port setup margins at the slow corner, grade against base, {views_source(sources)} (ps)"
    header = ["Port group", "Base", f"Base layout at {ps(period[grade])} ps", "Grade"]
    return list_table(caption, header, rows, [28, 24, 24, 24], views_source(sources))


# Figures that the text quotes
def figures_text(sources):
    lines = []
    for key in ("base", "eco", "metal", "fast"):
        title = TITLES[key]
        for corner in CORNERS:
            edges = sources.driver_edges(key, corner)
            data, clocks = edges["data inputs"], edges["clocks"]
            lines.append(f"{title} {corner}: drivers' edges at the data inputs {ps(data[0])} to {ps(data[1])} ps, "
                         f"at the clocks {ps(clocks[0])} to {ps(clocks[1])} ps")
        for corner in CORNERS:
            resets = [entry for (condition, group_key), entry in sources.model(key, corner)["rows"].items()
                      if group_key.startswith("reset ") and entry["outcome"] == "not compared" and entry["flat"] != "none"]
            if not resets:
                raise InputError(f"{title}: no reset figure in the model check at the {corner} corner")
            differences = [entry["difference"] for entry in resets]
            lines.append(f"{title} {corner}: the model reads the reset pins {ps(min(differences))} to "
                         f"{ps(max(differences))} ps better; flat reset setup, hand-off, "
                         f"{ps(sources.worst(key, corner, 'reset in setup'))} ps")
        for corner in CORNERS:
            credits = []
            for group, _ in PORT_GROUPS:
                if " out" not in group:
                    continue
                for check in ("setup", "hold"):
                    plain = sources.worst(key, corner, f"{group} {check}")
                    credit = sources.worst(key, corner, f"{group} {check}", credit="credit")
                    credits.append((credit - plain, f"{group} {check}"))
            largest = max(credits)
            lines.append(f"{title} {corner}: reconvergence credit on the outputs up to {ps(largest[0])} ps ({largest[1]})")
        for corner, report_corner in zip(CORNERS, ("SS", "TT", "FF")):
            if key in sources.unsigned:
                lines.append(f"{title} {corner}: views, inertial out setup "
                             f"{ps(sources.worst(key, corner, 'inertial out setup'))} ps, "
                             f"{ps(sources.worst(key, corner, 'inertial out setup', credit='credit'))} ps with credit")
                continue
            value, path = sources.slack(key, f"output_setup/func/{report_corner}")
            lines.append(f"{title} {corner}: sign-off output setup {ps(value)} ps ({path}); views, inertial out setup "
                         f"{ps(sources.worst(key, corner, 'inertial out setup'))} ps, "
                         f"{ps(sources.worst(key, corner, 'inertial out setup', credit='credit'))} ps with credit")
        for group, expected in EXPECTED_PORTS.items():
            timed = sources.flat(key, "slow")["slacks"][("hand-off", "plain", f"{group} setup")]
            missing = [port for port in expected if port not in timed]
            if missing:
                lines.append(f"{title}: {len(missing)} {group}puts not timed: {' '.join(missing)}")
        delays = sources.sdc(key, "func", "slow")["delays"]
        for ports, command in (("[get_ports {imu_valid imu_data[*]}]", "set_input_delay"), ("[get_ports imu_ready]", "set_output_delay")):
            for side in ("max", "min"):
                if (ports, command, side) not in delays:
                    raise InputError(f"{title}: no {command} -{side} on {ports} in the slow constraints")
                lines.append(f"{title} slow: {command} -{side} {ps(delays[(ports, command, side)][1])} {ports}")
        if key in sources.unsigned:
            lines.append(f"{title}: no sign-off report of run {sources.release_run}")
            continue
        verdict = sources.report(key)["verdict"]
        open_checks = [name for name, check in sources.report(key)["checks"].items() if check.get("status") not in ("pass", "n/a")]
        lines.append(f"{title}: run {sources.release_run} verdict {verdict}, checks not passed: {', '.join(open_checks) or 'none'}")
        lines.append(f"{title}: run {sources.release_run} setup SS {signed(sources.slack(key, 'setup/func/SS')[0])} ps, "
                     f"hold FF {signed(sources.slack(key, 'hold/func/FF')[0])} ps, power {sources.power(key)[0]:.2f} mW")
    eco = sources.eco_timing()
    lines.append(f"ECO step on the base layout, run {sources.release_run}: setup at the slow corner {signed(eco[('slow', 'setup')])} ps, "
                 f"hold at the fast corner {signed(eco[('fast', 'hold')])} ps")
    data = sources.pins("base")
    units = data["units"]
    lines.append(f"outline {(data['die'][2] - data['die'][0]) / units:g} x {(data['die'][3] - data['die'][1]) / units:g} um")
    for rail in ("VDD", "VSS"):
        pin = data["pins"][rail]
        x, y = pin["place"]
        layers = {shape[0] for shape in pin["shapes"]}
        centres = sorted((x + (shape[1] + shape[3]) / 2) / units for shape in pin["shapes"])
        widths = {(shape[3] - shape[1]) / units for shape in pin["shapes"]}
        spans = {((y + shape[2]) / units, (y + shape[4]) / units) for shape in pin["shapes"]}
        pitches = {round(right - left, 3) for left, right in zip(centres, centres[1:])}
        lines.append(f"{rail}: {len(centres)} straps on {', '.join(sorted(layers))}, width {', '.join(f'{w:g}' for w in widths)} um, "
                     f"pitch {', '.join(f'{p:g}' for p in sorted(pitches))} um, y {', '.join(f'{a:g} to {b:g}' for a, b in spans)} um")
    return "\n".join(lines) + "\n"


TABLES = {
    "signoff": table_signoff,
    "insertion": lambda sources: table_insertion(sources, LAYOUT_REVISIONS),
    "edges": lambda sources: table_edges(sources, LAYOUT_REVISIONS),
    "arrival": lambda sources: table_arrival(sources, LAYOUT_REVISIONS),
    "setup": lambda sources: table_slack(sources, LAYOUT_REVISIONS, "setup"),
    "hold": lambda sources: table_slack(sources, LAYOUT_REVISIONS, "hold"),
    "model": lambda sources: table_model(sources, ("base", "eco", "metal", "fast")),
    "pins": lambda sources: table_pins(sources, ("base", "eco", "metal", "fast")),
    "drop": lambda sources: table_drop(sources, LAYOUT_REVISIONS),
    "scan": table_scan,
    "grade": table_grade,
    "grade-setup": table_grade_setup,
    "grade-insertion": lambda sources: table_insertion(sources, ("fast",)),
    "grade-edges": lambda sources: table_edges(sources, ("fast",)),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views-build", required=True, help="build folder whose olney_pwg/views and olney_pwg/handoff hold the views")
    parser.add_argument("--views-run", required=True, help="run that built the views, named in the captions")
    parser.add_argument("--layouts", required=True,
                        help="the layouts that the views were built on, named in the captions, such as \"release 1.3 layouts\"")
    parser.add_argument("--release-build", required=True, help="build folder of the release sign-off, with signoff/ and checks/")
    parser.add_argument("--release-run", required=True, help="run of the release sign-off, named in the captions")
    parser.add_argument("--table", action="append", choices=sorted(TABLES) + ["figures"],
                        help="print only this table (repeatable); figures prints the figures that the text quotes")
    parser.add_argument("--unsigned", action="append", choices=[key for key, _, _, _ in REVISIONS],
                        help="a revision that has no sign-off report in the release build (repeatable): its views are checked "
                        "against the build's final DEF, and a table that needs its report fails")
    arguments = parser.parse_args()
    sources = Sources(arguments)

    # Write nothing unless every table could be made
    output = []
    try:
        sources.check_layouts()
        for name in arguments.table or list(TABLES) + ["figures"]:
            progress(f"making {name}")
            if name == "figures":
                output.append(f".. Figures quoted in the text, from {views_source(sources)} and run {sources.release_run}\n")
                output.append("\n".join(f".. {line}" for line in figures_text(sources).splitlines()) + "\n")
            else:
                output.append(f".. table: {name}\n")
                output.append(TABLES[name](sources))
    except InputError as error:
        print(f"{NAME}: FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(output))
    progress(f"wrote {len(output) // 2} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
