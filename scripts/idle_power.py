#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_build  # noqa: E402
import sim_models  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")


def power(args, run, saif):
    log = os.path.join(args.out, f"power_{run}.log")
    blocks = " ".join(" ".join(block) for block in args.block)
    env = dict(os.environ, POWER_LIBS=args.libs, POWER_NETLIST=args.netlist, POWER_TOP=args.top, POWER_BLOCKS=blocks,
               POWER_SDC=args.sdc, POWER_SPEF=args.spef, POWER_SAIF=saif, POWER_SCOPE=args.scope)
    with open(log, "w") as handle:
        subprocess.call(shlex.split(args.router) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT, env=env,
                        cwd=args.root)
    with open(log) as handle:
        text = handle.read()
    # report_power rows: group, internal, switching, leakage, total (W), share
    rows = {}
    for group, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                   text, re.M):
        rows[group] = float(total) * 1e3
    annotated = re.search(r"^\s*Total\s+(\d+)\s+(\d+)\s+(\d+)", text, re.M)
    return rows, annotated, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True, help="name in the verdict")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL folders that stay as RTL in the bench")
    parser.add_argument("--sim-netlist", action="append", default=[], help="final netlist in the bench")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--netlist", required=True, help="netlist of the level whose power is measured")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "SPEF"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--scope", required=True, help="instance of the level in the activity file")
    parser.add_argument("--router", default="openroad -no_init -exit")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()
    name = f"idle power {args.level}"

    missing = [path for path in [args.netlist, args.sdc, args.spef] + args.sim_netlist
               + [path for _, netlist, spef in args.block for path in (netlist, spef)]
               if not os.path.isfile(os.path.join(args.root, path))]
    if missing:
        print(f"FAIL {name}: {args.level} not routed yet, missing {', '.join(dict.fromkeys(missing))}")
        return 1

    # bench on the final netlists
    stdcells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    try:
        files = sim_models.prepare(args.sim_netlist, stdcells, args.macros, os.path.join(args.out, "models"))
        files += bench_build.rtl_files(args.root, args.rtl)
        files += [os.path.join(args.root, "tb/ebc_tb.sv"), os.path.join(args.root, "scripts/activity_probe.sv")]
        binary = bench_build.build("activity_probe", files, os.path.join(args.out, "bench"),
                                   extra=["--trace-saif", "--trace-structs"])
    except (RuntimeError, FileNotFoundError, LookupError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    figures = {}
    problems = []
    for run in ("workload", "idle", "outage"):
        saif = os.path.join(args.out, f"{run}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        status, text = bench_build.run(binary, [f"+test={run}", "+period_ns=1.25", f"+saif={saif}"],
                                       os.path.join(args.out, f"bench_{run}.log"), args.root)
        if "BENCH PASS" not in text or not os.path.isfile(saif):
            problems.append(f"the {run} run did not pass or wrote no activity")
            continue
        rows, annotated, log = power(args, run, saif)
        if "Total" not in rows or "Macro" not in rows:
            problems.append(f"no power report for the {run} run, see {log}")
            continue
        cells = rows["Total"] - rows["Macro"] - rows.get("Pad", 0.0)
        share = "unknown"
        if annotated:
            share = f"{100.0 * int(annotated.group(2)) / max(1, int(annotated.group(1))):.0f}%"
        figures[run] = cells
        print(f"{run:8} cells {cells:8.3f} mW, macros {rows['Macro']:8.3f} mW, activity annotated {share}")

    if "workload" in figures:
        for run in ("idle", "outage"):
            if run in figures:
                ratio = 100.0 * figures[run] / figures["workload"]
                figures[f"{run}_pct"] = ratio
                if ratio > args.limit_pct:
                    problems.append(f"{run} at {ratio:.1f}% of full load, over {args.limit_pct:.0f}%")
    summary = ", ".join(f"{run} {figures[run + '_pct']:.1f}%" for run in ("idle", "outage") if run + "_pct" in figures)
    summary = summary or "no figure"
    if problems or "idle_pct" not in figures or "outage_pct" not in figures:
        print(f"FAIL {name}: standard cells {summary} of the workload; " + "; ".join(problems))
        return 1
    print(f"PASS {name}: standard cells {summary} of the workload's {figures['workload']:.3f} mW "
          f"(limit {args.limit_pct:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
