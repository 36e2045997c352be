"""Setup slack of the ECO against the base"""

import argparse
import math

from eco_layout import fail

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def read_slacks(path, name):
    """Return the worst setup slack in ps by mode, corner and endpoint."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(name, f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["mode", "corner", "endpoint", "slack_ps"]:
        fail(name, f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            mode, corner, endpoint, slack = fields
            slack = float(slack)
        except ValueError:
            fail(name, f"{path}:{number}: unparsed line: {line[:80]}")
        if mode not in MODES or corner not in CORNERS or not math.isfinite(slack):
            fail(name, f"{path}:{number}: unparsed line: {line[:80]}")
        key = (mode, corner, endpoint)
        slacks[key] = min(slack, slacks.get(key, slack))
    for mode in MODES:
        for corner in CORNERS:
            if not any(key[:2] == (mode, corner) for key in slacks):
                fail(name, f"{path}: no endpoint in {mode} at {corner}")
    return slacks


def check_endpoints(arguments):
    name = "eco setup"
    print(f"{name}: comparing {arguments.eco} with {arguments.base}")
    base = read_slacks(arguments.base, name)
    eco = read_slacks(arguments.eco, name)
    met = [key for key, slack in base.items() if slack >= 0]
    crossed = []
    largest_loss = (0.0, None)
    with open(arguments.report, "w") as report:
        report.write("mode\tcorner\tendpoint\tbase_ps\teco_ps\n")
        for key in sorted(base):
            after = eco.get(key)
            report.write(f"{key[0]}\t{key[1]}\t{key[2]}\t{base[key]:.2f}\t{'missing' if after is None else f'{after:.2f}'}\n")
            if base[key] < 0:
                continue
            if after is None or after < 0:
                crossed.append((key, after))
            elif base[key] - after > largest_loss[0]:
                largest_loss = (base[key] - after, key)
    if crossed:
        listed = ", ".join(f"{mode} {corner} {endpoint} "
                           f"{'missing' if after is None else f'{after:.1f} ps'} (base {base[(mode, corner, endpoint)]:.1f})"
                           for (mode, corner, endpoint), after in crossed[:10])
        fail(name, f"{len(crossed)} of {len(met)} endpoints that met setup in the base fail after the ECO: {listed}")
    loss, key = largest_loss
    where = f", largest loss {loss:.1f} ps at {key[0]} {key[1]} {key[2]}" if key else ""
    print(f"{name}: PASS all {len(met)} endpoints that met setup in the base still meet it{where}")


def check_wns(arguments):
    name = "eco wns"
    eco = read_slacks(arguments.eco, name)
    figures = []
    negative = []
    for mode in MODES:
        for corner in CORNERS:
            worst = min(slack for key, slack in eco.items() if key[:2] == (mode, corner))
            figures.append(f"{mode} {corner} {worst:.1f} ps")
            if worst < 0:
                negative.append(f"{mode} {corner}")
    if negative:
        fail(name, f"setup WNS negative in {', '.join(negative)}: {', '.join(figures)}")
    print(f"{name}: PASS setup WNS {', '.join(figures)}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
endpoints = commands.add_parser("endpoints")
endpoints.add_argument("--base", required=True)
endpoints.add_argument("--eco", required=True)
endpoints.add_argument("--report", required=True)
endpoints.set_defaults(run=check_endpoints)
wns = commands.add_parser("wns")
wns.add_argument("--eco", required=True)
wns.set_defaults(run=check_wns)
arguments = parser.parse_args()
arguments.run(arguments)
