#!/usr/bin/env python3
"""DRC windows checked by sign-off runs"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

NAME = "drc windows"
WINDOW_UM = 10.0
COUNT_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")

# A window file keeps every routing cut near its tile, up to about 0.9 um
# outside it. The tile must be the only one within this margin of all cuts.
MARGIN_UM = 1.5

# Map characters for the runs, in the order given
RUN_MARKS = "0123456789abcdefghijklmnopqrstuvwxyz"


class WindowError(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_layer_map(path):
    """Return the GDS layers of the routing cuts and of the die area."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise WindowError(f"cannot read the layer map {path}: {error.strerror}")
    layers = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", text))
    cuts = {value for key, value in layers.items() if re.fullmatch(r"V[1-9]", key)}
    if not cuts or "DIEAREA" not in layers:
        raise WindowError(f"{path}: no cut layers or no DIEAREA in its layer map")
    return cuts, layers["DIEAREA"]


def read_report(drc_folder):
    """Return the drc check's status, its window counts and the GDS's hash."""
    path = drc_folder.parent / "report.json"
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["drc"]
        status = check["status"]
        notes = check.get("notes", [])
        inputs = report["inputs"]
    except OSError as error:
        raise WindowError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise WindowError(f"cannot parse {path}: {error}")
    except (KeyError, TypeError) as error:
        raise WindowError(f"{path}: no drc check in the report ({error!r})")
    counts = [COUNT_NOTE.search(note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise WindowError(f"{path}: the drc check states no window count")
    sampled, total = (int(value) for value in counts[0].groups())
    # A run with --only names no GDS among its inputs
    hashes = [value for key, value in inputs.items() if key.endswith(".gds")]
    if len(hashes) > 1:
        raise WindowError(f"{path}: {len(hashes)} GDS inputs, expected one")
    return status, sampled, total, hashes[0] if hashes else None


def place_window(path, cuts, die_layer):
    """Return the die size and the (column, row) tile of one window file."""
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise WindowError(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise WindowError(f"{path}: expected one top cell")
    top = layout.top_cell()

    # Collect the die and the cut shapes
    die = None
    box = db.DBox()
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        if key == die_layer:
            die = top.dbbox_per_layer(index)
        elif key in cuts:
            count += top.shapes(index).size()
            box += top.dbbox_per_layer(index)
    if die is None or die.empty() or die.left != 0 or die.bottom != 0:
        raise WindowError(f"{path}: no die area at the origin")
    if count == 0:
        raise WindowError(f"{path}: no routing cuts to place the window by")

    # Find the tiles that hold every cut within the margin
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    width = die.width() / columns
    height = die.height() / rows
    fits = []
    for column in range(columns):
        for row in range(rows):
            outside = max(column * width - box.left, box.right - (column + 1) * width,
                          row * height - box.bottom, box.top - (row + 1) * height)
            if outside <= MARGIN_UM:
                fits.append((column, row))
    if len(fits) != 1:
        raise WindowError(f"{path}: cuts at {box} fit {len(fits)} tiles, expected one")
    return (round(die.width(), 4), round(die.height(), 4)), columns, rows, fits[0]


def read_run(label, drc_folder, cuts, die_layer):
    """Return what one run's drc folder shows about its windows."""
    status, sampled, total, gds_hash = read_report(drc_folder)
    if status != "pass":
        raise WindowError(f"run {label}: the drc check ended '{status}', not 'pass'")
    files = sorted(drc_folder.glob("window*.gds"))
    if len(files) != sampled:
        raise WindowError(f"run {label}: {len(files)} window files, the report states {sampled}")

    tiles = set()
    dies = set()
    for path in files:
        results = path.with_suffix(".lyrdb")
        if not results.is_file() or results.stat().st_size == 0:
            raise WindowError(f"{path}: the deck left no results beside it")
        die, columns, rows, tile = place_window(path, cuts, die_layer)
        if tile in tiles:
            raise WindowError(f"{path}: tile {tile} appears twice in run {label}")
        tiles.add(tile)
        dies.add((die, columns, rows))
    if len(dies) != 1:
        raise WindowError(f"run {label}: window files disagree on the die")
    die, columns, rows = dies.pop()
    if columns * rows != total:
        raise WindowError(f"run {label}: {columns} x {rows} tiles, the report states {total}")
    return {"label": label, "tiles": tiles, "die": die, "columns": columns, "rows": rows,
            "gds": gds_hash}


def print_map(runs, columns, rows):
    """Print the die with the first run that checked each tile, north up."""
    first = {}
    for mark, run in zip(RUN_MARKS, runs):
        for tile in run["tiles"]:
            first.setdefault(tile, mark)
    legend = ", ".join(f"{mark}={run['label']}" for mark, run in zip(RUN_MARKS, runs))
    print(f"{NAME}: map, '.' never checked, else the first run ({legend})")
    for row in reversed(range(rows)):
        print("  " + "".join(first.get((column, row), ".") for column in range(columns)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="name of the layout, for the printout")
    parser.add_argument("--gds", required=True, help="the layout that every run checked")
    parser.add_argument("--layer-map", default=os.path.expandvars(
        "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--map", action="store_true", help="print the die's tiles")
    parser.add_argument("--changed", help="windows that hold a changed shape, 'COLUMN ROW' a line; "
                        "each must have been checked")
    parser.add_argument("runs", nargs="+", metavar="SEED=DRC_FOLDER")
    arguments = parser.parse_args()
    if len(arguments.runs) > len(RUN_MARKS):
        fail(f"at most {len(RUN_MARKS)} runs")

    # Read every run
    runs = []
    try:
        cuts, die_layer = read_layer_map(arguments.layer_map)
        for item in arguments.runs:
            label, separator, folder = item.partition("=")
            if not separator or not label or not folder:
                raise WindowError(f"expected SEED=DRC_FOLDER, got '{item}'")
            print(f"{NAME}: {arguments.layout}, reading seed {label} from {folder}", flush=True)
            runs.append(read_run(label, Path(folder), cuts, die_layer))
    except WindowError as error:
        fail(str(error))

    # Hold every run to one layout
    try:
        gds_hash = hashlib.sha256(Path(arguments.gds).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read {arguments.gds}: {error.strerror}")
    first = runs[0]
    for run in runs:
        if (run["die"], run["columns"], run["rows"]) != (first["die"], first["columns"], first["rows"]):
            fail(f"seed {run['label']} has another die than seed {first['label']}")
        if run["gds"] is None:
            print(f"{NAME}: note: the report of seed {run['label']} names no GDS; "
                  f"taken as {arguments.gds}")
        elif run["gds"] != gds_hash:
            fail(f"seed {run['label']} checked a GDS other than {arguments.gds}")
    total = first["columns"] * first["rows"]

    # Report each run and the union
    width, height = first["die"]
    print(f"{NAME}: {arguments.layout}, die {width} x {height} um, "
          f"{first['columns']} x {first['rows']} = {total} windows, GDS sha256 {gds_hash[:12]}")
    print(f"  {'seed':<8} {'windows':>7} {'new':>5} {'union':>6}")
    union = set()
    for run in runs:
        new = run["tiles"] - union
        union |= run["tiles"]
        print(f"  {run['label']:<8} {len(run['tiles']):>7} {len(new):>5} {len(union):>6}")
    if arguments.map:
        print_map(runs, first["columns"], first["rows"])
    seeds = ", ".join(run["label"] for run in runs)
    print(f"{NAME}: {arguments.layout}, {len(union)} of {total} windows checked "
          f"({100 * len(union) / total:.1f}%) by seeds {seeds}; {total - len(union)} never checked")

    # Windows that hold a changed shape must all have been checked
    if arguments.changed:
        try:
            lines = Path(arguments.changed).read_text().split("\n")
            tiles = {tuple(int(value) for value in line.split()) for line in lines if line.strip()}
        except (OSError, ValueError) as error:
            fail(f"cannot read the changed windows {arguments.changed}: {error}")
        if not tiles or any(len(tile) != 2 for tile in tiles):
            fail(f"{arguments.changed}: no windows, or a line without a column and a row")
        for tile in sorted(tiles):
            marks = [run["label"] for run in runs if tile in run["tiles"]]
            print(f"  changed window {tile}: checked by seeds {' '.join(marks) or 'none'}")
        unchecked = sorted(tile for tile in tiles if tile not in union)
        if unchecked:
            fail(f"{len(unchecked)} of {len(tiles)} windows with changed shapes never checked: "
                 f"{' '.join(f'{c},{r}' for c, r in unchecked)}")
        print(f"{NAME}: all {len(tiles)} windows with changed shapes were checked")


if __name__ == "__main__":
    main()
