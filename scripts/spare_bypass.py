#!/usr/bin/env python3
"""Copy of a final netlist without its spare cells, for the equivalence check with the RTL in functional mode.

The check holds scan_en at 0, where the spare cells reach no output and no register that the RTL has: the gates'
outputs are open, the tie cells hold only spare inputs, and each spare flop's QN reaches only scan inputs, through
buffers at most. The copy drops them and joins each spare flop's scan input net to the loads of its QN, so that every
chain stays driven. It fails if any spare cell is wired otherwise.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "L", "H"}
REPEATERS = ("BUF", "HB")


def fail(message):
    print(f"spare_bypass: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final gate netlist")
    parser.add_argument("-o", "--output", required=True, help="copy without the spare cells")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--keep-used", action="store_true",
                        help="keep the spare cells that an ECO has wired into the design, and leave out only the rest")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Instances and the loads of each net
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master == "module":
            continue
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if net and pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    spares = {name: entry for name, entry in instances.items() if name.startswith(args.prefix)}
    if not spares:
        fail(f"no instance named {args.prefix}* in {args.netlist}")

    tie_nets = set()
    for name, (master, pins, _) in spares.items():
        if master.startswith("TIE"):
            tie_nets.update(net for pin, net in pins.items() if pin in OUTPUTS and net)

    # Spare gates and ties hold only spare pins
    for net in tie_nets:
        outside = [load for load in loads.get(net, []) if not load[0].startswith(args.prefix)]
        if outside:
            fail(f"tie net {net} also holds {outside[0][0]}/{outside[0][1]}")
    # Spare cells that an ECO has taken: a flop whose D, or a gate none of whose inputs, is left on a spare tie net
    used = set()
    if args.keep_used:
        for name, (master, pins, _) in spares.items():
            if master.startswith("TIE"):
                continue
            if master.startswith("SDF"):
                if pins.get("D") not in tie_nets:
                    used.add(name)
            elif not any(net in tie_nets for pin, net in pins.items() if pin not in OUTPUTS):
                used.add(name)
        spares = {name: entry for name, entry in spares.items() if name not in used}

    bypass = {}
    for name, (master, pins, _) in spares.items():
        if master.startswith("TIE"):
            continue
        if master.startswith("SDF"):
            if pins.get("D") not in tie_nets:
                fail(f"{name}/D is not tied")
            if "QN" in pins:
                bypass[pins["QN"]] = pins.get("SI", "")
            continue
        for pin, net in pins.items():
            if pin in OUTPUTS:
                fail(f"{name}/{pin} drives {net}")
            if net not in tie_nets:
                fail(f"{name}/{pin} is on {net}, no spare tie net")

    # Spare flops reach only scan inputs
    def reaches_scan_inputs_only(net, depth=0):
        if depth > 16:
            return False
        for load, pin in loads.get(net, []):
            master, pins, _ = instances[load]
            if pin == "SI" and master.startswith("SDF"):
                continue
            if master.startswith(REPEATERS) and "Y" in pins and reaches_scan_inputs_only(pins["Y"], depth + 1):
                continue
            return False
        return True

    for net in bypass:
        if not reaches_scan_inputs_only(net):
            fail(f"spare flop output {net} reaches more than scan inputs")
        if re.search(r"\boutput\b[^;]*\b" + re.escape(net) + r"\b", text):
            fail(f"spare flop output {net} is a port")

    # Copy
    def source(net):
        for _ in range(len(bypass) + 1):
            if net not in bypass:
                return net
            net = bypass[net]
        fail(f"spare flops form a loop at {net}")

    pieces = []
    last = 0
    for name, (_, _, (start, end)) in sorted(spares.items(), key=lambda item: item[1][2][0]):
        pieces.append(text[last:start])
        last = end + 1 if text[end:end + 1] == "\n" else end
    pieces.append(text[last:])
    copy = "".join(pieces)
    for net in bypass:
        copy = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(" + source(net) + ")", copy)
    spare_nets = tie_nets | set(bypass)
    copy = re.sub(r"^\s*wire\s+(\S+)\s*;\n", lambda match: "" if match.group(1) in spare_nets else match.group(0),
                  copy, flags=re.M)
    with open(args.output, "w") as handle:
        handle.write(copy)
    flops = len(bypass)
    print(f"spare_bypass: {len(spares)} spare cells left out ({flops} flops bypassed on their chains), "
          f"{len(used)} used spare cells kept, {len(instances) - len(spares)} cells kept in all")


if __name__ == "__main__":
    main()
