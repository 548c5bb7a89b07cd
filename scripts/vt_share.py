#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(netlist):
    flavors = {}
    for master, _ in netlist.instances.values():
        found = FLAVOR.search(master)
        if found and not PHYSICAL.match(master):
            flavors[found.group(1)] = flavors.get(found.group(1), 0) + 1
    return flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the top level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="final netlist of a block inside the top")
    parser.add_argument("--limit-pct", type=float, default=35.0)
    args = parser.parse_args()
    name = "SLVT share"

    # blocks first, so that a missing top still shows their own figure
    totals = {}
    blocks = {}
    for path in args.block:
        if not os.path.isfile(path):
            print(f"FAIL {name}: missing block netlist {path}")
            return 1
        block = Netlist(path)
        blocks[block.top] = count(block)
        flavors = blocks[block.top]
        cells = sum(flavors.values())
        print(f"{block.top}: {cells} cells, {flavors.get('SL', 0)} SLVT ({100.0 * flavors.get('SL', 0) / cells:.1f}%)")
    if not os.path.isfile(args.netlist):
        print(f"FAIL {name}: {args.top} not routed yet, missing {args.netlist}")
        return 1

    top = Netlist(args.netlist, args.top)
    for flavor, number in count(top).items():
        totals[flavor] = totals.get(flavor, 0) + number
    copies = {}
    for master, _ in top.instances.values():
        if master in blocks:
            copies[master] = copies.get(master, 0) + 1
    for block, flavors in blocks.items():
        if copies.get(block, 0) == 0:
            print(f"FAIL {name}: no copy of {block} in {args.top}")
            return 1
        for flavor, number in flavors.items():
            totals[flavor] = totals.get(flavor, 0) + number * copies[block]
    cells = sum(totals.values())
    if cells == 0:
        print(f"FAIL {name}: no standard cell found")
        return 1
    share = 100.0 * totals.get("SL", 0) / cells
    detail = ", ".join(f"{copies[block]} x {block}" for block in copies)
    figure = f"{share:.1f}% of {cells} cells ({args.top} and {detail})"
    if share > args.limit_pct:
        print(f"FAIL {name}: {figure}, over {args.limit_pct:.0f}%")
        return 1
    print(f"PASS {name}: {figure}, limit {args.limit_pct:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
