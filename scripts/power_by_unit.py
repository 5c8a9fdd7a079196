#!/usr/bin/env python3
"""Workload power of one sign-off run by kind and by unit, as RST list-tables."""

import argparse
import csv
import json
import os
import sys
import tomllib
from collections import defaultdict

from cells_by_unit import assign_units, platform_lefs

# Units of the tables, by top-level instance
GROUPS = [
    ("Transform engine", ["u_engine", "u_engine_feed"]),
    ("Sample buffer", ["u_sample_buffer"]),
    ("Convolver", ["u_convolver"]),
    ("Tone output", ["u_tone_out"]),
    ("Sequencer", ["u_sequencer"]),
    ("Registers and ports", ["u_regs", "u_reg_port", "u_core_reset", "u_reg_reset", "u_sample_port", "u_tap_port",
                             "u_first_port", "u_final_port", "u_sample_in", "u_tap_in", "u_first_in", "u_final_in"]),
]
CLOCK_TREE = "Clock tree (clkbuf_*, clkload*, macro_clock_buffer_*)"
OTHER = "Other (scan enable tree, cells reaching no unit)"
# Listed only where a layout holds spare cells
SPARE = "Spare cells (spare_*)"

# Sign-off's figures by kind
KINDS = [
    ("sequential_power_mw", "Sequential cells"),
    ("combinational_power_mw", "Combinational cells"),
    ("clock_power_mw", "Clock network"),
]


def fail(message):
    print(f"power_by_unit: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def figure(report, name):
    for check in report["checks"].values():
        if name in check.get("figures", {}):
            return check["figures"][name]["value"]
    fail(f"the report has no figure {name}")


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        for index, cell in enumerate(row):
            text = f"{cell:.2f}" if isinstance(cell, float) else str(cell)
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of one level (report.json, power/instances.tsv)")
    parser.add_argument("design", help="the routed DEF that the run judged")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--lef", action="append", help="LEF of the cells and macros (default: the platform's)")
    parser.add_argument("--name", default="", help="the run's name in the caption")
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    instances_path = os.path.join(args.run, "power", "instances.tsv")
    for path in (report_path, instances_path, args.limits):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    with open(report_path) as handle:
        report = json.load(handle)
    if report["checks"].get("power", {}).get("status") != "pass":
        fail("the run's power check did not pass")
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits} has no [power.macro_mw]")

    # Instance power
    power = {}
    masters = {}
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            fail(f"unexpected columns in {instances_path}: {reader.fieldnames}")
        for row in reader:
            try:
                power[row["instance"]] = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                fail(f"unparsed line in {instances_path}: {row}")
            masters[row["instance"]] = row["cell"]
    if not power:
        fail(f"{instances_path} has no instance")

    components, kinds, unit, _ = assign_units(args.design, platform_lefs(args.lef))
    plain = {name.replace("\\", ""): name for name in components}
    missing = [name for name in power if name not in plain]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {args.design}, such as {missing[0]}")

    member = {instance: title for title, instances in GROUPS for instance in instances}
    cells = defaultdict(float)
    macros = defaultdict(float)
    added = defaultdict(float)
    for name, milliwatts in power.items():
        component = plain[name]
        kind = kinds[component]
        group = member.get(unit.get(component))
        if kind == "clock":
            group = CLOCK_TREE
        elif kind == "spare":
            group = SPARE
        elif group is None:
            if unit.get(component):
                fail(f"unit {unit[component]} of {name} belongs to no group")
            group = OTHER
        if kind == "macro":
            if masters[name] not in macro_mw:
                fail(f"macro {masters[name]} of {name} has no [power.macro_mw] entry")
            macros[group] += milliwatts
            added[group] += macro_mw[masters[name]]
        else:
            cells[group] += milliwatts

    # Both tables must add up to sign-off's own total.
    total = figure(report, "power_mw")
    summed = sum(cells.values()) + sum(macros.values()) + sum(added.values())
    if abs(summed - total) > 0.001 * total:
        fail(f"instances and macro additions give {summed:.3f} mW, sign-off {total:.3f} mW")
    macro_total = figure(report, "macro_power_mw")
    if abs(sum(macros.values()) + sum(added.values()) - macro_total) > 0.001 * macro_total:
        fail(f"macro parts give {sum(macros.values()) + sum(added.values()):.3f} mW, sign-off {macro_total:.3f} mW")

    caption = f" of run {args.name}" if args.name else ""
    print(f".. Made by scripts/power_by_unit.py from the sign-off power check{caption} ({args.run}).")
    print()
    rows = [["Kind", "mW"]]
    for name, title in KINDS:
        rows.append([title, figure(report, name)])
    rows.append(["Macros, Liberty power of the typical views (estimate)", sum(macros.values())])
    rows.append(["Macros, the specification's macro power (estimate)", sum(added.values())])
    kinds_sum = sum(figure(report, name) for name, _ in KINDS) + macro_total + figure(report, "pad_power_mw")
    if abs(kinds_sum - total) > 0.001 * total:
        fail(f"sign-off's kinds give {kinds_sum:.3f} mW, its total {total:.3f} mW")
    rows.append(["Total", total])
    rows.append(["of which leakage", figure(report, "leakage_power_mw")])
    print(table(rows))
    print()
    rows = [["Unit", "Cells (mW)", "Macros, Liberty (mW)", "Macros, specification (mW)", "Total (mW)"]]
    titles = [title for title, _ in GROUPS] + [CLOCK_TREE, OTHER]
    if SPARE in cells:
        titles.append(SPARE)
    for title in titles:
        rows.append([title, cells[title], macros[title], added[title], cells[title] + macros[title] + added[title]])
    rows.append(["Total", sum(cells.values()), sum(macros.values()), sum(added.values()), summed])
    print(table(rows))


if __name__ == "__main__":
    main()
