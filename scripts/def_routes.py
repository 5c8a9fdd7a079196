#!/usr/bin/env python3
"""Compare the signal routing of two DEF files net by net.

Every net whose wiring differs between the base and the changed layout must be listed in the allowed file (one name
a line, as the ECO stage writes them after 'rerouted' or 'new_net'). Supply nets, components and pins must be equal.
"""
import argparse
import re
import sys


def sections(path):
    """Return the DEF's components, pins and special nets as text, and its nets as a dict of name to wiring."""
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit(f"FAIL: no {name} section in {path}")
        parts[name] = match.group(1)
    nets = {}
    for entry in re.split(r"^\s*- ", parts["NETS"], flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        wiring = entry.find("+ ROUTED")
        nets[name] = entry[wiring:] if wiring >= 0 else ""
    return parts, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--allowed", required=True, help="report whose 'rerouted' and 'new_net' lines name the nets that may change")
    args = parser.parse_args()

    allowed = set()
    for line in open(args.allowed):
        words = line.split()
        if len(words) == 2 and words[0] in ("rerouted", "new_net"):
            allowed.add(words[1])
    if not allowed:
        raise SystemExit(f"FAIL: no rerouted or new nets listed in {args.allowed}")

    base_parts, base_nets = sections(args.base)
    changed_parts, changed_nets = sections(args.changed)
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if base_parts[name] != changed_parts[name]:
            failures.append(f"{name} differ")

    rerouted = sorted(name for name in changed_nets if name in base_nets and changed_nets[name] != base_nets[name])
    added = sorted(set(changed_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(changed_nets))
    unexpected = [name for name in rerouted + added if name not in allowed]
    if removed:
        failures.append(f"{len(removed)} nets removed, first {removed[0]}")
    if unexpected:
        failures.append(f"{len(unexpected)} nets changed that the ECO did not touch, first {unexpected[:5]}")
    unrouted = [name for name in rerouted + added if not changed_nets[name]]
    if unrouted:
        failures.append(f"{len(unrouted)} changed nets have no wiring, first {unrouted[:5]}")

    print(f"nets compared {len(base_nets)}")
    print(f"nets with new wiring {len(rerouted)}")
    print(f"nets added {len(added)}")
    print(f"nets changed outside the ECO {len(unexpected)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: only the ECO's nets have new wiring")


if __name__ == "__main__":
    main()
