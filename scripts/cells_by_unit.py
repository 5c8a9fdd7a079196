#!/usr/bin/env python3
"""Placed cells of a DEF by RTL unit and by the layout step that added them, as an RST list-table."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

# Cells that the layout steps add, by instance name
ADDED = [
    ("hold", "Hold buffers (hold*)", re.compile(r"^hold\d+$")),
    ("clock", "Clock tree (clkbuf_*, clkload*, macro_clock_buffer_*)", re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_)")),
    ("scan", "Scan enable tree (scan_en_*)", re.compile(r"^scan_en_")),
    ("ports", "Port buffers (input*, output*)", re.compile(r"^(input|output)\d+$")),
    ("repair", "Other repair buffers (rebuffer*, split*, load_slew*, wire*, fanout*, max_cap*)",
     re.compile(r"^(rebuffer|split|load_slew|wire|fanout|max_cap)\d+$")),
    ("remap", "Logic remapped by timing repair (remap*)", re.compile(r"^remap\d+$")),
]
# Spare cells that a layout step placed for later metal-only changes; they belong to no unit and are counted apart.
SPARE = ("spare", "Spare cells (spare_*), not in the total above", re.compile(r"^spare_"))
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
SYNTHESIS = re.compile(r"^_\d+_$")
# Cells that carry a unit from the registers they feed: synthesis logic and every cell added on a data path
CARRIERS = {"logic", "hold", "ports", "repair", "remap"}


def fail(message):
    print(f"cells_by_unit: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "outputs": set()}
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] in ("OUTPUT", "INOUT"):
                    masters[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


def read_def(path):
    components = {}
    unplaced = 0
    nets = []
    section = None
    statement = []
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if len(statement) < 4 or statement[0] != "-":
                    fail(f"unparsed component: {' '.join(statement)}")
                if "PLACED" in statement or "FIXED" in statement:
                    components[statement[1]] = statement[2]
                else:
                    unplaced += 1
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    nets.append([])
                    collecting = True
                if collecting:
                    # Connections come before the first option; routing points that follow look the same.
                    text = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[0]):
                        nets[-1].append((instance, pin))
                    if len(text) > 1:
                        collecting = False
    if not components:
        fail(f"{path} has no placed component")
    if not nets:
        fail(f"{path} has no NETS section")
    return components, unplaced, nets


def plain(name):
    return name.replace("\\", "")


def kind_of(name, master, masters):
    lef_class = masters[master]["class"]
    if "SPACER" in lef_class or master.startswith(("DECAP", "FILLER")):
        return "filler"
    if "WELLTAP" in lef_class or master.startswith("TAPCELL"):
        return "tap"
    if lef_class.startswith("BLOCK"):
        return "macro"
    name = plain(name)
    if SPARE[2].match(name):
        return SPARE[0]
    if UNIT.match(name):
        return "named"
    for kind, _, pattern in ADDED:
        if pattern.match(name):
            return kind
    if SYNTHESIS.match(name):
        return "logic"
    return "other"


def majority(labels):
    counts = Counter(label for label in labels if label)
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def assign_units(design, lefs):
    """Placed components of a DEF, the kind of each and the unit of each that has one."""
    for path in lefs + [design]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    masters = read_lef(lefs)
    components, unplaced, nets = read_def(design)
    missing = sorted({master for master in components.values() if master not in masters})
    if missing:
        fail(f"{len(missing)} masters have no LEF, such as {missing[0]}")

    kinds = {name: kind_of(name, master, masters) for name, master in components.items()}
    unit = {name: UNIT.match(plain(name)).group(1) for name in components if UNIT.match(plain(name))}

    # Units by connectivity
    # A carrier takes the unit that most of its loads belong to, and where its loads lead only to ports or
    # other unplaced ends, the unit of most of its drivers.
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for net in nets:
        sources = [instance for instance, pin in net
                   if instance in components and pin in masters[components[instance]]["outputs"]]
        sinks = [instance for instance, pin in net
                 if instance in components and pin not in masters[components[instance]]["outputs"]]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)
    carriers = [name for name, kind in kinds.items() if kind in CARRIERS]
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in carriers:
                if name in unit:
                    continue
                found = majority(unit.get(other) for other in neighbours[name])
                if found:
                    unit[name] = found
                    changed = True
    return components, kinds, unit, unplaced


def platform_lefs(given):
    lefs = given or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")))
    if not lefs:
        fail("no LEF given and none found under $FLOW_HOME/platforms/asap7/lef")
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF of the cells and macros (default: the platform's)")
    args = parser.parse_args()
    components, kinds, unit, unplaced = assign_units(args.design, platform_lefs(args.lef))

    # Table
    units = sorted({value for name, value in unit.items() if kinds[name] == "named"})
    named = Counter(unit[name] for name, kind in kinds.items() if kind == "named")
    logic = Counter(unit[name] for name, kind in kinds.items() if kind == "logic" and name in unit)
    holds = Counter(unit[name] for name, kind in kinds.items() if kind == "hold" and name in unit)
    totals = Counter(kinds.values())
    stray_logic = sum(1 for name, kind in kinds.items() if kind == "logic" and name not in unit)
    stray_holds = sum(1 for name, kind in kinds.items() if kind == "hold" and name not in unit)

    rows = [["Group", "Placed cells", "Named in the unit", "Synthesis logic by connectivity",
             "Hold buffers reaching the unit"]]
    for name in units:
        rows.append([name, named[name] + logic[name], named[name], logic[name], holds[name]])
    if stray_logic or stray_holds:
        rows.append(["Reaching no unit", stray_logic, "", stray_logic, stray_holds])
    for kind, title, _ in ADDED:
        rows.append([title, totals[kind], "", "", ""])
    if totals["other"]:
        rows.append(["Not classified", totals["other"], "", "", ""])
    placed = sum(count for kind, count in totals.items() if kind not in ("filler", "tap", "macro", SPARE[0]))
    if totals[SPARE[0]]:
        rows.append(["Placed cells without taps, macros, fillers, decaps and spare cells", placed, "", "", ""])
        rows.append([SPARE[1], totals[SPARE[0]], "", "", ""])
    else:
        rows.append(["Placed cells without taps, macros, fillers and decaps", placed, "", "", ""])
    rows.append(["Taps", totals["tap"], "", "", ""])
    rows.append(["Macros", totals["macro"], "", "", ""])
    rows.append(["Fillers and decaps, not counted", totals["filler"], "", "", ""])

    print(f".. Made by scripts/cells_by_unit.py from {args.design}.")
    if unplaced:
        print(f".. {unplaced} unplaced components are left out.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in rows:
        for index, cell in enumerate(row):
            text = f"{cell:,}" if isinstance(cell, int) else cell
            print(f"   {'*' if index == 0 else ' '} - {text}".rstrip())


if __name__ == "__main__":
    main()
