#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "utilization.tcl")


def measure(router, database, log):
    with open(log, "w") as handle:
        subprocess.call(shlex.split(router) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                        env=dict(os.environ, UTIL_DB=database))
    with open(log) as handle:
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", handle.read(), re.M))
    return {key: float(value) for key, value in figures.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="database after the floorplan")
    parser.add_argument("--final", required=True, help="routed database")
    parser.add_argument("--target-pct", type=float, default=52.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--router", default="openroad -no_init -exit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name = "lane utilization"

    missing = [path for path in (args.start, args.final) if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {name}: missing {', '.join(missing)}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    start = measure(args.router, args.start, os.path.join(args.out, "start.log"))
    final = measure(args.router, args.final, os.path.join(args.out, "final.log"))
    if "utilization_pct" not in start or "utilization_pct" not in final:
        print(f"FAIL {name}: no figure, see the logs in {args.out}")
        return 1

    figure = (f"{start['utilization_pct']:.1f}% after the floorplan ({start['cells_um2']:.0f} of "
              f"{start['free_um2']:.0f} um2 outside the macros), {final['utilization_pct']:.1f}% routed")
    if abs(start["utilization_pct"] - args.target_pct) > args.tolerance_pct:
        print(f"FAIL {name}: {figure}, start not within {args.tolerance_pct:.0f} of {args.target_pct:.0f}%")
        return 1
    print(f"PASS {name}: {figure}, start target {args.target_pct:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
