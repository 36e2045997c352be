"""Cells added and moved by the ECO"""

import argparse

from eco_layout import DumpError, fail, read_dump

NAME = "eco changes"

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--added-percent", type=float, required=True)
parser.add_argument("--moved-percent", type=float, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--none", action="store_true", help="no cell may be added, removed, resized or moved")
arguments = parser.parse_args()

print(f"{NAME}: comparing {arguments.eco} with {arguments.base}")
try:
    base, _ = read_dump(arguments.base)
    eco, _ = read_dump(arguments.eco)
except DumpError as error:
    fail(NAME, str(error))

# The budgets count against the base's cells and macros. Fillers are not in
# the dumps, since every ECO removes and places them again; taps, which the
# grid placed and locked, stay out of the base count but a moved tap counts.
base_count = sum(1 for kind, *_ in base.values() if kind != "tap")
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
kept = sorted(set(base) & set(eco))
resized = [name for name in kept if base[name][1] != eco[name][1]]
moved = [name for name in kept if base[name][2:5] != eco[name][2:5]]

with open(arguments.report, "w") as report:
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            cell = eco.get(name) or base[name]
            report.write(f"{label} {name} {cell[1]}\n")

added_limit = base_count * arguments.added_percent / 100
moved_limit = base_count * arguments.moved_percent / 100
figures = (f"{len(added)} added (at most {added_limit:.0f}), {len(moved)} moved (at most {moved_limit:.0f}), "
           f"{len(resized)} resized, {len(removed)} removed, of {base_count} base cells")
if len(added) > added_limit or len(moved) > moved_limit:
    fail(NAME, f"{figures}; list in {arguments.report}")
if arguments.none and (added or removed or resized or moved):
    fail(NAME, f"{figures}, where none may change; list in {arguments.report}")
print(f"{NAME}: PASS {figures}")
