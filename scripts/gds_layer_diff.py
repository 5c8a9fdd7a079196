"""List the mask layers on which two GDS files differ, by an XOR of each layer over the whole top cell.

This is a hand-off report of the masks that an ECO changes. Whether the base layers are kept is judged by sign-off.
"""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb


def layer_names(lyp):
    """Map (layer, datatype) to the name that the platform's layer properties give it."""
    names = {}
    text = open(lyp).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*<source>(\d+)/(\d+)@1</source>", text):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def layer_kind(name):
    """Metal and via layers from M1 up are the ones a metal-only change may touch; V0 and all below are base layers."""
    if name is None:
        return "unknown"
    return "metal" if re.match(r"(M[1-9]|V[1-9]) ", name) else "base"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="the platform's layer properties, for layer names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    if not names:
        sys.exit(f"FAIL: no layers named in {args.lyp}")
    order = list(names)

    layouts = []
    for path in (args.base, args.changed):
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"FAIL: no cell {args.top} in {path}")
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    unknown = sorted(key for key in keys if key not in names)

    rows = []
    for key in sorted(keys, key=lambda key: (order.index(key) if key in names else len(order), key)):
        regions = []
        for layout in layouts:
            index = layout.find_layer(kdb.LayerInfo(*key))
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(layout.cell(args.top).begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        rows.append((key, names.get(key, "unnamed"), difference.count(), layer_kind(names.get(key))))

    with open(args.out, "w") as report:
        report.write(f"# XOR of {args.changed} against {args.base}, top cell {args.top}\n")
        report.write(f"{'layer':<8} {'name':<24} {'shapes':>8} kind\n")
        for key, name, count, kind in rows:
            report.write(f"{f'{key[0]}/{key[1]}':<8} {name:<24} {count:>8} {kind}\n")
        changed = [name for key, name, count, kind in rows if count]
        report.write(f"layers changed: {len(changed)} ({', '.join(changed) if changed else 'none'})\n")
        report.write(f"shapes changed on base layers (below M1): {sum(row[2] for row in rows if row[3] != 'metal')}\n")
        if unknown:
            report.write(f"layers that the layer properties do not name, taken as base layers: {unknown}\n")
    print(open(args.out).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
