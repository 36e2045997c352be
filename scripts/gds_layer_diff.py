#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one block"""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

NAME = "mask layers"


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_layer_names(lyt):
    """Return GDS layer/datatype -> name from the platform's layer map."""
    text = Path(lyt).read_text()
    names = {}
    for name, number in re.findall(r"'([\w.]+) : (\d+/\d+)'", text):
        names[number] = name
    if not names:
        fail(f"{lyt}: no layer map")
    return names


def metal_layer(name):
    """Metal and via masks above the cells' first via (M1 to M9, V1 to V9)."""
    return bool(re.fullmatch(r"[MV][1-9](\.\w+)?", name or ""))


def shape_keys(cell, layer):
    keys = collections.Counter()
    boxes = {}
    for shape in cell.shapes(layer).each():
        key = str(shape)
        keys[key] += 1
        boxes[key] = shape.dbbox()
    return keys, boxes


def cell_layers(layout, cell, cache):
    """Every layer that a cell draws on, through its children."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set()
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            found.add(layer)
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the revision the change starts from")
    parser.add_argument("--after", required=True, help="GDS of the changed revision")
    parser.add_argument("--lyt", required=True, help="the platform's layer map")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tiles", help="file to list the windows that hold a changed shape")
    args = parser.parse_args()

    names = read_layer_names(args.lyt)
    layouts = []
    for path in (args.before, args.after):
        if not Path(path).is_file():
            fail(f"no GDS {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"{NAME}: read {path}, {layout.cells()} cells")
    before, after = layouts

    # Map layers by GDS number in both
    def layer_map(layout):
        return {f"{info.layer}/{info.datatype}": index
                for index in layout.layer_indexes() for info in [layout.get_info(index)]}
    before_layers = layer_map(before)
    after_layers = layer_map(after)
    numbers = sorted(set(before_layers) | set(after_layers), key=lambda n: tuple(int(x) for x in n.split("/")))
    changed = collections.Counter()

    # Cells other than the top: same name, same shapes on every layer
    before_cells = {before.cell(i).name: before.cell(i) for i in range(before.cells())}
    after_cells = {after.cell(i).name: after.cell(i) for i in range(after.cells())}
    top_name = before.top_cell().name
    if after.top_cell().name != top_name:
        fail(f"top cells differ: {top_name} and {after.top_cell().name}")
    for name in sorted(set(before_cells) | set(after_cells)):
        if name == top_name:
            continue
        if name not in before_cells or name not in after_cells:
            cell = before_cells.get(name) or after_cells.get(name)
            layout = before if name in before_cells else after
            layer_index = {index: number for number, index in (before_layers if layout is before else after_layers).items()}
            for index in cell_layers(layout, cell, {}):
                changed[layer_index[index]] += 1
            continue
        for number in numbers:
            a = shape_keys(before_cells[name], before_layers[number])[0] if number in before_layers else collections.Counter()
            b = shape_keys(after_cells[name], after_layers[number])[0] if number in after_layers else collections.Counter()
            difference = sum(((a - b) + (b - a)).values())
            if difference:
                changed[number] += difference

    # Top cell: its own shapes on every layer, and its instances, whose
    # cells' layers all count as changed where an instance was added or removed
    top_before = before.top_cell()
    top_after = after.top_cell()
    changed_boxes = []
    for number in numbers:
        a, a_boxes = shape_keys(top_before, before_layers[number]) if number in before_layers else (collections.Counter(), {})
        b, b_boxes = shape_keys(top_after, after_layers[number]) if number in after_layers else (collections.Counter(), {})
        difference = sum(((a - b) + (b - a)).values())
        if difference:
            changed[number] += difference
            changed_boxes.extend(a_boxes[key] for key in (a - b))
            changed_boxes.extend(b_boxes[key] for key in (b - a))

    instance_boxes = {}

    def instances(top):
        found = collections.Counter()
        for inst in top.each_inst():
            key = (inst.cell.name, str(inst.trans), inst.size())
            found[key] += 1
            instance_boxes[key] = inst.dbbox()
        return found
    instances_before = instances(top_before)
    instances_after = instances(top_after)
    moved = (instances_before - instances_after) + (instances_after - instances_before)
    caches = ({}, {})
    for (cell_name, trans, count), times in moved.items():
        for layout, layers, cache in ((before, before_layers, caches[0]), (after, after_layers, caches[1])):
            cell = layout.cell(cell_name)
            if cell is None:
                continue
            layer_index = {index: number for number, index in layers.items()}
            for index in cell_layers(layout, cell, cache):
                changed[layer_index[index]] += times
    print(f"{NAME}: {sum(moved.values())} top-level instances differ")
    changed_boxes.extend(instance_boxes[key] for key in moved)

    # Windows of about 10 um, counted over the die as the drc check cuts it
    if args.tiles:
        die = None
        for index in after.layer_indexes():
            info = after.get_info(index)
            if names.get(f"{info.layer}/{info.datatype}") == "DIEAREA":
                die = top_after.dbbox_per_layer(index)
        if die is None or die.empty():
            fail("no die area in the changed GDS")
        columns = int(-(-die.width() // 10.0))
        rows = int(-(-die.height() // 10.0))
        width = die.width() / columns
        height = die.height() / rows
        tiles = set()
        for box in changed_boxes:
            for column in range(int(box.left // width), int(box.right // width) + 1):
                for row in range(int(box.bottom // height), int(box.top // height) + 1):
                    tiles.add((min(column, columns - 1), min(row, rows - 1)))
        Path(args.tiles).write_text("".join(f"{column} {row}\n" for column, row in sorted(tiles)))
        print(f"{NAME}: {len(tiles)} of {columns * rows} windows hold a changed shape, listed in {args.tiles}")

    lines = [f"{'layer':>9s} {'name':14s} {'kind':6s} {'shapes or instances differing':>30s}"]
    base_changed = []
    for number in numbers:
        if not changed[number]:
            continue
        name = names.get(number, "")
        kind = "metal" if metal_layer(name) else "base"
        if kind == "base":
            base_changed.append(f"{number} {name}".strip())
        lines.append(f"{number:>9s} {name:14s} {kind:6s} {changed[number]:>30d}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    masks = sorted({names.get(n, n).split(".")[0] for n in numbers if changed[n]},
                   key=lambda n: (n[0], int(n[1:]) if n[1:].isdigit() else 99))
    print(f"{NAME}: masks that differ: {' '.join(masks) if masks else 'none'}")
    if base_changed:
        fail(f"base layers differ: {', '.join(base_changed)}")
    print(f"{NAME}: PASS, only metal and via layers differ")


if __name__ == "__main__":
    main()
