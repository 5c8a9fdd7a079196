#!/usr/bin/env python3
"""Count the instances of the kit update's banned cells in gate netlists and DEFs."""

import argparse
import re
import sys
from collections import Counter

from kit_update import BANNED_CELLS, master_names


def masters_in_verilog(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) != "module":
            yield match.group(1)


def masters_in_def(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    masters = [match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)]
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} instances, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="gate netlists (.v) and placed designs (.def)")
    args = parser.parse_args()

    banned = master_names(BANNED_CELLS)
    failed = False
    for design in args.designs:
        try:
            with open(design) as handle:
                text = handle.read()
            reader = masters_in_def if design.endswith(".def") else masters_in_verilog
            counts = Counter(reader(text))
        except (OSError, ValueError) as error:
            print(f"banned cells: FAIL, cannot read {design}: {error}")
            failed = True
            continue
        if not any(master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) for master in counts):
            print(f"banned cells: FAIL, no standard cells found in {design}")
            failed = True
            continue

        print(design)
        for master in banned:
            print(f"  {master:26s} {counts[master]}")
        total = sum(counts[master] for master in banned)
        print(f"  {'total':26s} {total} of {sum(counts.values())} instances")
        if total:
            failed = True
            print(f"banned cells: FAIL, {design} holds {total} banned instances")
        else:
            print(f"banned cells: PASS, {design}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
