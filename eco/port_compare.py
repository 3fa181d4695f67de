#!/usr/bin/env python3
# ======================================================================
# port_compare.py  port timing of two releases' views
# ======================================================================
"""Compare the port timing of two hand-off view sets, as written by
make views (port_timing.tsv), arc by arc: each model figure of release
1.1 less that of the design it is made from, with the largest change for each kind of arc.
Fails when an arc is missing from either set or changes by more than
the tolerance."""

import argparse
import csv
import sys
from collections import defaultdict


def read(path):
    arcs = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            arcs[(row["kind"], row["port"], row["clock"])] = float(row["model_ns"])
    if not arcs:
        raise SystemExit(f"port_compare: no arcs in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    missing = sorted(set(before) ^ set(after))
    worst = defaultdict(lambda: (0.0, ""))
    for key in sorted(set(before) & set(after)):
        change = after[key] - before[key]
        if abs(change) >= abs(worst[key[0]][0]):
            worst[key[0]] = (change, key[1])

    print(f"Model port timing, {args.after} less {args.before}")
    print(f"{'kind':22s} {'arcs':>5s} {'largest change':>15s}  port")
    for kind in sorted(worst):
        count = sum(1 for key in before if key[0] == kind)
        change, port = worst[kind]
        print(f"{kind:22s} {count:5d} {change:+15.3f}  {port}")
    over = [kind for kind, (change, port) in worst.items() if abs(change) > args.tolerance]
    for key in missing:
        print(f"MISS  arc {key} in one set only")
    if over:
        print(f"MISS  {', '.join(over)} changed by more than {args.tolerance} ns")
    if missing or over:
        sys.exit(1)
    print(f"PASS  {len(before)} arcs, none changed by more than {args.tolerance} ns")


if __name__ == "__main__":
    main()
