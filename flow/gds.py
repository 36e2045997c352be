# Olney-PWG GDS merge

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
    parser.add_argument("--no-layout", default="", help="comma-separated macros that have no GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, naming every LEF by its full
    # path: the technology's own paths count from the DEF's folder, and a via
    # whose LEF is missed is dropped with no more than a warning
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Empty the cells that stand for LEF macros, so that their GDS fills them;
    # via cells of the DEF keep their shapes
    gds_names = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        gds_names.update(cell.name for cell in library.each_cell())
    no_layout = {name for name in args.no_layout.split(",") if name}
    emptied = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and (cell.name in gds_names or cell.name in no_layout):
            cell.clear()
            emptied += 1
    print(f"gds: emptied {emptied} cells for their own layouts")

    # Merge the cells' GDS into the emptied cells of the same name
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every used cell needs its layout, except the SRAMs, which have none on
    # this machine and stay black boxes with only their outline in the DEF
    missing = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() and cell.name not in no_layout:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
    used_black_boxes = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).name in no_layout)
    print(f"gds: black boxes without layout: {', '.join(used_black_boxes) or 'none'}")

    # Copy the port shapes from the pin datatype to the drawn metal, so that the
    # wires that end on a pin meet metal, and label each port on its pin layer
    # as the cells' own pins are labelled
    pins = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        label_layer = layout.find_layer(info.layer, 2)
        shapes = top.shapes(layer_index)
        for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes):
            top.shapes(drawn).insert(shape.polygon)
            pins += 1
        if label_layer is not None:
            for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                shapes.insert(shape.text)
    if pins == 0:
        sys.exit("gds: the DEF has no port shapes")
    print(f"gds: copied {pins} port shapes to drawn metal")

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(args.out, save_options)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
