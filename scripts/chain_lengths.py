#!/usr/bin/env python3
"""Compare the scan chain lengths of two traces written by the scan shift check (chains.txt)."""
import sys


def lengths(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "chain":
            chains[words[1]] = int(words[2])
    if not chains:
        sys.exit(f"FAIL: no chain in {path}")
    return chains


base, changed = lengths(sys.argv[1]), lengths(sys.argv[2])
for chain in sorted(set(base) | set(changed), key=int):
    print(f"chain {chain}: base {base.get(chain, 'none')}, ECO {changed.get(chain, 'none')}")
if base != changed:
    sys.exit("FAIL: chain lengths differ from the base's")
print("PASS: every chain keeps the base's length")
