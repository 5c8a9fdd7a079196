"""Stream a routed DEF into GDS with the cells' and macros' own layouts."""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Reader settings
    # The technology file names its LEFs relative to the DEF's folder, and a DEF streamed from elsewhere then
    # loses its signal vias with only a warning. The LEFs are given here by absolute path instead.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and regions would land on an unmapped layer of their own, which no mask has.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    # Routed design
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"error: no cell {args.top} in {args.def_file}")
        return 1

    # Cell layouts
    # The DEF reader draws each cell from its LEF abstract. Those drawings are cleared and the libraries' GDS
    # read over them, so that every instance keeps its master by name. Via cells stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Top cell and everything below it
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    empty_allowed = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allow_empty is not None and allow_empty.fullmatch(cell.name):
            empty_allowed.append(cell.name)
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    # Block pins
    # The DEF's pins land on the pin datatype only. Each is copied to its metal's drawing datatype, so that the
    # wires of the level above meet metal and not just a pin shape.
    config = options.lefdef_config
    pin_suffix = config.pins_suffix
    drawing_layers = {}
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        drawing_layers[info.name] = index
    pin_shapes = 0
    for index in list(merged.layer_indexes()):
        info = merged.get_info(index)
        if not info.name.endswith(pin_suffix):
            continue
        metal = info.name[: -len(pin_suffix)]
        if metal not in drawing_layers:
            print(f"error: pin layer {info.name} has no drawing layer {metal}")
            errors += 1
            continue
        target = merged_top.shapes(drawing_layers[metal])
        for shape in merged_top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                target.insert(shape)
                pin_shapes += 1

    # Summary
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    instances = merged_top.child_instances()
    print(f"cells {merged.cells()}, top instances {instances}, via cells {vias}, pin shapes copied {pin_shapes}")
    if empty_allowed:
        print("empty by rule: " + " ".join(sorted(empty_allowed)))
    if vias == 0:
        print("error: no via cells, the LEFs were not found")
        errors += 1
    if errors:
        print(f"{errors} errors, no GDS written")
        return 1

    # Without time stamps the same layout always gives the same file, so a rebuild can be compared by its hash.
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
