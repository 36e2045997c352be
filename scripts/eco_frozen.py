"""Macros and power grid kept by the ECO"""

import argparse
from collections import Counter

from eco_layout import DumpError, fail, read_dump

NAME = "eco frozen"

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

print(f"{NAME}: comparing {arguments.eco} with {arguments.base}")
try:
    base_cells, base_shapes = read_dump(arguments.base)
    eco_cells, eco_shapes = read_dump(arguments.eco)
except DumpError as error:
    fail(NAME, str(error))

# Compare each macro's master, place, orientation and status
macros = sorted(name for name, cell in base_cells.items() if cell[0] == "macro")
macros += sorted(name for name, cell in eco_cells.items() if cell[0] == "macro" and name not in base_cells)
differences = []
for name in macros:
    if base_cells.get(name) != eco_cells.get(name):
        differences.append(f"macro {name}: {base_cells.get(name)} in the base, {eco_cells.get(name)} after the ECO")

# Compare the supply wires and vias as multisets
base_count = Counter(base_shapes)
eco_count = Counter(eco_shapes)
for shape in sorted((base_count - eco_count).elements()):
    differences.append(f"missing after the ECO: {shape}")
for shape in sorted((eco_count - base_count).elements()):
    differences.append(f"new after the ECO: {shape}")

with open(arguments.report, "w") as report:
    report.write("".join(line + "\n" for line in differences))
figures = f"{len(macros)} macros and {len(base_shapes)} supply shapes"
if not macros:
    fail(NAME, "no macro in the base")
if differences:
    fail(NAME, f"{len(differences)} differences in {figures}, first: {differences[0]}; list in {arguments.report}")
print(f"{NAME}: PASS {figures} unchanged")
