#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from deflayout import Def, lef_size  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", action="append", required=True, help="top DEF, one for each outline")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--block", default="ebc_lane")
    parser.add_argument("--limit-um", type=float, default=12.0)
    args = parser.parse_args()
    name = "channel width"

    size = lef_size(args.lef, args.block) if os.path.isfile(args.lef) else None
    if size is None:
        print(f"FAIL {name}: no size of {args.block} in {args.lef}")
        return 1
    width, height = size
    widest = None
    problems = []
    for path in args.layout:
        if not os.path.isfile(path):
            print(f"FAIL {name}: top not routed yet, missing {path}")
            return 1
        layout = Def(path)
        lanes = [(x, y, instance) for instance, (master, x, y, _) in layout.components.items() if master == args.block]
        if len(lanes) < 2:
            problems.append(f"{len(lanes)} copies of {args.block} in {path}")
            continue

        # channels between neighbours in a row
        rows = {}
        for x, y, instance in lanes:
            rows.setdefault(round(y, 3), []).append((x, instance))
        gaps = []
        for y, row in sorted(rows.items()):
            row.sort()
            for (left, left_name), (right, right_name) in zip(row, row[1:]):
                gap = right - left - width
                gaps.append((gap, left_name, right_name))
                if gap < 0:
                    problems.append(f"{left_name} overlaps {right_name} in {path}")
        if not gaps:
            problems.append(f"no two lanes share a row in {path}")
            continue
        gap, left_name, right_name = max(gaps)
        print(f"{path}: {len(lanes)} lanes in {len(rows)} rows, "
              f"channels {min(gaps)[0]:.2f} to {gap:.2f} um, widest between {left_name} and {right_name}")
        if widest is None or gap > widest:
            widest = gap
        if gap > args.limit_um:
            problems.append(f"{gap:.2f} um between {left_name} and {right_name} in {path}")

    if problems or widest is None:
        print(f"FAIL {name}: widest {widest if widest is None else f'{widest:.2f} um'}; " + "; ".join(problems))
        return 1
    print(f"PASS {name}: widest channel between lanes {widest:.2f} um, limit {args.limit_um:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
