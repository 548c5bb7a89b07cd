#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def session(args, mode, sdc, corner, libs):
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    blocks = []
    for module, _, spef in args.block:
        blocks += [module, spef]
    env = dict(os.environ,
               FLAT_LIBS=" ".join(libs),
               FLAT_NETLISTS=" ".join([netlist for _, netlist, _ in args.block] + [args.netlist]),
               FLAT_TOP=args.top,
               FLAT_TOP_SPEF=args.spef,
               FLAT_BLOCKS=" ".join(blocks),
               FLAT_SDC=sdc,
               FLAT_CLOCK=args.clock,
               SIGNOFF_MODE=mode)
    with open(log, "w") as handle:
        status = subprocess.call([args.sta, "-no_init", "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                 env=env, cwd=args.root)
    with open(log) as handle:
        text = handle.read()
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M):
        figures[name] = float(value)
    for name, value, pin in re.findall(r"^FIGURE (earliest_ps|latest_ps) (\S+) (\S+)", text, re.M):
        figures[name + "_pin"] = pin
    return mode, corner, status, figures, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "SPEF"))
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--skew-limit-ps", type=float, default=100.0)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    name = f"flat timing {args.top}"
    inputs = [args.netlist, args.spef] + [path for _, netlist, spef in args.block for path in (netlist, spef)]
    inputs += [sdc for _, sdc in args.mode]
    missing = [path for path in inputs if not os.path.isfile(os.path.join(args.root, path))]
    if missing:
        print(f"FAIL {name}: {args.top} not routed yet, missing {', '.join(missing)}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    for mode, sdc in args.mode:
        for corner, libs in (("slow", args.slow_libs.split()), ("fast", args.fast_libs.split())):
            jobs.append((mode, sdc, corner, libs))
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: session(args, *job), jobs))

    # verdict
    failures = []
    worst = {"setup_ps": None, "hold_ps": None, "skew_ps": None}
    print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'hold ps':>9} {'skew ps':>8} {'sinks':>7}")
    for mode, corner, status, figures, log in results:
        needed = ("setup_ps", "hold_ps", "skew_ps", "sinks")
        if status != 0 or any(key not in figures for key in needed):
            failures.append(f"{mode}/{corner} did not finish, see {log}")
            continue
        print(f"{mode:6} {corner:6} {figures['setup_ps']:9.1f} {figures['hold_ps']:9.1f} {figures['skew_ps']:8.1f} "
              f"{int(figures['sinks']):7d}")
        print(f"{'':14}earliest {figures.get('earliest_ps_pin')}, latest {figures.get('latest_ps_pin')}")
        for key in ("setup_ps", "hold_ps"):
            if worst[key] is None or figures[key] < worst[key]:
                worst[key] = figures[key]
            if figures[key] < 0:
                failures.append(f"{key[:-3]} {figures[key]:.1f} ps in {mode}/{corner}")
        if worst["skew_ps"] is None or figures["skew_ps"] > worst["skew_ps"]:
            worst["skew_ps"] = figures["skew_ps"]
        if figures["skew_ps"] > args.skew_limit_ps:
            failures.append(f"skew {figures['skew_ps']:.1f} ps in {mode}/{corner} over {args.skew_limit_ps:.0f} ps")

    summary = ", ".join(f"{key[:-3]} {value:.1f} ps" for key, value in worst.items() if value is not None)
    if failures:
        print(f"FAIL {name}: {summary}; " + "; ".join(failures))
        return 1
    print(f"PASS {name}: worst {summary} (skew limit {args.skew_limit_ps:.0f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
