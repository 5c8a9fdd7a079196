#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF, against the specification's 35% cap."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
# Spare cells, placed for later metal-only changes, are counted apart and left out of the share.
SPARE = re.compile(r"^\\?spare_")


def masters_in_verilog(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", text, re.M):
        yield match.group(1), match.group(2)


def masters_in_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(2), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or placed design (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
        reader = masters_in_def if args.design.endswith(".def") else masters_in_verilog
        flavours = Counter()
        spares = 0
        for master, name in reader(text):
            match = CELL.match(master)
            if match and not match.group(1).startswith(PHYSICAL):
                if SPARE.match(name):
                    spares += 1
                else:
                    flavours[match.group(2)] += 1
    except (OSError, ValueError) as error:
        print(f"SLVT share: FAIL, cannot read {args.design}: {error}")
        return 1

    total = sum(flavours.values())
    if total == 0:
        print(f"SLVT share: FAIL, no standard cells found in {args.design}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"cells {total}, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    if spares:
        print(f"spare cells {spares}, left out of the share")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT share: {verdict}, {share:.1f}% against at most {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
