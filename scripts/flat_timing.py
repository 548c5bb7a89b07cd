#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
NEEDED = ("setup_ps", "hold_ps", "sinks", "skew_ps", "latest_ps", "earliest_ps", "common_ps", "spread_ps",
          "spread_earliest_ps", "spread_latest_ps", "ocv_ps")
NEEDED_WITH_BLOCKS = ("block_setup_ps", "block_hold_ps", "block_spread_ps", "root_spread_ps", "own_spread_ps",
                      "block_offset_ps")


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
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.tool) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=env, cwd=args.root, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - started

    with open(log, errors="replace") as handle:
        text = handle.read()
    figures = {}
    pins = {}
    unparsed = []
    for name, value, rest in re.findall(r"^FIGURE (\w+) (\S+) ?(.*)$", text, re.M):
        try:
            figures[name] = float(value)
        except ValueError:
            unparsed.append(name)
        pins[name] = rest.split()
    errors = re.findall(r"^(?:ERROR|\[ERROR [\w-]+\]|Error:) (.*)$", text, re.M)

    needed = NEEDED + (NEEDED_WITH_BLOCKS if args.block else ())
    missing = [name for name in needed if name not in figures]
    if status is None:
        problem = f"stopped after {args.timeout} s"
    elif status < 0:
        problem = f"ended by signal {-status}"
    elif status != 0:
        problem = f"exit status {status}" + (f" ({errors[0]})" if errors else "")
    elif unparsed:
        problem = "unparsed figure " + ", ".join(unparsed)
    elif missing:
        problem = "no figure " + ", ".join(missing)
    else:
        problem = None
    return dict(mode=mode, corner=corner, figures=figures, pins=pins, seconds=seconds, log=log, problem=problem)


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
    parser.add_argument("--tool", default="sta -no_init -exit", help="timing tool command, the script is appended")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one process each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--out", required=True, help="folder of the logs, whose name labels the verdicts")
    args = parser.parse_args()
    label = os.path.basename(os.path.normpath(args.out))

    inputs = [args.netlist, args.spef] + [path for _, netlist, spef in args.block for path in (netlist, spef)]
    inputs += [sdc for _, sdc in args.mode]
    missing = [path for path in inputs if not os.path.isfile(os.path.join(args.root, path))]
    if missing:
        print(f"FAIL flat timing {label}: missing {', '.join(missing)}")
        print(f"FAIL clock skew {label}: not measured")
        return 1
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    for mode, sdc in args.mode:
        for corner, libs in (("slow", args.slow_libs.split()), ("fast", args.fast_libs.split())):
            jobs.append((mode, sdc, corner, libs))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job), jobs))

    # table
    timing_failures = []
    skew_failures = []
    worst = {}
    print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'hold ps':>8} {'skew ps':>8} {'spread ps':>10} {'sinks':>6} "
          f"{'time s':>7}")
    for result in results:
        mode, corner, figures, pins = result["mode"], result["corner"], result["figures"], result["pins"]
        where = f"{mode}/{corner}"
        if result["problem"]:
            print(f"{mode:6} {corner:6} did not finish after {result['seconds']:.0f} s: {result['problem']}")
            timing_failures.append(f"{where} did not finish ({result['problem']}), see {result['log']}")
            skew_failures.append(f"{where} not measured")
            continue
        print(f"{mode:6} {corner:6} {figures['setup_ps']:9.1f} {figures['hold_ps']:8.1f} {figures['skew_ps']:8.1f} "
              f"{figures['spread_ps']:10.1f} {int(figures['sinks']):6d} {result['seconds']:7.0f}")
        print(f"{'':14}skew from {pins['earliest_ps'][0]} (early {figures['earliest_ps']:.1f} ps) "
              f"to {pins['latest_ps'][0]} (late {figures['latest_ps']:.1f} ps), "
              f"less {figures['common_ps']:.1f} ps shared up to {pins['common_ps'][0]}, "
              f"{figures['ocv_ps']:.1f} ps of it from the derates")
        print(f"{'':14}spread from {pins['spread_earliest_ps'][0]} ({figures['spread_earliest_ps']:.1f} ps) "
              f"to {pins['spread_latest_ps'][0]} ({figures['spread_latest_ps']:.1f} ps)")
        if args.block:
            print(f"{'':14}inside the blocks: setup {figures['block_setup_ps']:.1f} ps, "
                  f"hold {figures['block_hold_ps']:.1f} ps at {pins['block_hold_ps'][0]}")
            print(f"{'':14}spread without derates: {figures['block_spread_ps']:.1f} ps in one block "
                  f"({pins['block_spread_ps'][0]}), {figures['root_spread_ps']:.1f} ps between block roots, "
                  f"{figures['own_spread_ps']:.1f} ps at the {args.top} registers, "
                  f"block sinks {figures['block_offset_ps']:+.1f} ps from the {args.top} registers on average")

        for key in ("setup_ps", "hold_ps"):
            if key not in worst or figures[key] < worst[key][0]:
                worst[key] = (figures[key], where)
            if figures[key] < 0:
                timing_failures.append(f"{key[:-3]} {figures[key]:.1f} ps in {where}")
        for key in ("skew_ps", "spread_ps"):
            if key not in worst or figures[key] > worst[key][0]:
                worst[key] = (figures[key], where)
        if figures["skew_ps"] > args.skew_limit_ps:
            skew_failures.append(f"{figures['skew_ps']:.1f} ps in {where}")

    # drift between the corners of the block sinks against the level's own registers
    offsets = {(result["mode"], result["corner"]): result["figures"].get("block_offset_ps")
               for result in results if not result["problem"]}
    for mode, _ in args.mode:
        slow, fast = offsets.get((mode, "slow")), offsets.get((mode, "fast"))
        if slow is not None and fast is not None:
            print(f"{mode}: block sinks against the {args.top} registers {slow:+.1f} ps slow, {fast:+.1f} ps fast, "
                  f"drift {abs(slow - fast):.1f} ps")

    # verdicts
    summary = ", ".join(f"{key[:-3]} {value:.1f} ps ({where})" for key, (value, where) in worst.items()
                        if key in ("setup_ps", "hold_ps"))
    if timing_failures:
        print(f"FAIL flat timing {label}: " + "; ".join(timing_failures))
    else:
        print(f"PASS flat timing {label}: worst {summary}")
    limit = f"limit {args.skew_limit_ps:g} ps"
    if skew_failures:
        print(f"FAIL clock skew {label}: {args.clock} skew with derates, {limit}: " + "; ".join(skew_failures))
    else:
        value, where = worst["skew_ps"]
        spread, spread_where = worst["spread_ps"]
        print(f"PASS clock skew {label}: {args.clock} skew with derates {value:.1f} ps ({where}), {limit}; "
              f"spread without derates {spread:.1f} ps ({spread_where})")
    return 1 if timing_failures or skew_failures else 0


if __name__ == "__main__":
    sys.exit(main())
