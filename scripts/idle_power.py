#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_build  # noqa: E402
import sim_models  # noqa: E402
from netlist import Netlist  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
RUNS = ("workload", "idle", "outage")
MEASURED_LANE = 0


def lane_as_netlist(files, lane):
    # lane 0 runs as its netlist beside seven RTL lanes, so its module takes a name of its own
    for path in files:
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^module ebc_lane\b", text, re.M) and "_ASAP7_75t_R" in text:
            text = re.sub(r"^module ebc_lane\b", "module ebc_lane_netlist", text, count=1, flags=re.M)
        elif re.search(r"^module ebc_top\b", text, re.M):
            text, count = re.subn(rf"^(\s*)ebc_lane(\s+\\gen_lane\[{lane}\]\.u_lane\s)", r"\1ebc_lane_netlist\2",
                                  text, flags=re.M)
            if count != 1:
                raise LookupError(f"no instance gen_lane[{lane}].u_lane in the top's netlist")
        else:
            continue
        with open(path, "w") as handle:
            handle.write(text)


def trace_config(path, quiet):
    with open(path, "w") as handle:
        handle.write("`verilator_config\n")
        for pattern in quiet:
            handle.write(f'tracing_off -file "{pattern}"\n')
    return path


def build_bench(args):
    stdcells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = os.path.join(args.out, "models")
    files = sim_models.prepare([args.top_netlist, args.lane_netlist], stdcells, args.macros, models)
    lane_as_netlist(files, MEASURED_LANE)

    # only the nets of the two netlists are traced; a file whose tracing is off takes every instance below it along,
    # so the bench itself stays on
    quiet = files[:-2] + [os.path.join(args.root, folder, "*") for folder in ("rtl/common", "rtl/lane")]
    files += bench_build.rtl_files(args.root, ["rtl/common", "rtl/lane"])
    files += [os.path.join(args.root, "tb/ebc_tb.sv"), os.path.join(args.root, "scripts/activity_probe.sv")]
    config = trace_config(os.path.join(args.out, "trace.vlt"), quiet)
    start = time.time()
    # the compiler's optimizer took over 8 minutes on each of the trace's declaration files alone, so the bench is
    # built without it and runs slower
    unoptimized = ["-CFLAGS", "-O0", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    binary = bench_build.build("activity_probe", [config] + files, os.path.join(args.out, "bench"),
                               extra=["--trace-saif", "--trace-underscore"] + unoptimized)
    return binary, time.time() - start


def simulate(args, binary, run):
    saif = os.path.join(args.out, f"{run}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    log = os.path.join(args.out, f"bench_{run}.log")
    _, text = bench_build.run(binary, [f"+test={run}", f"+period_ns={args.period_ns}", f"+saif={saif}"], log,
                              args.root)
    window = re.search(r"WINDOW open at (\S+) ns", text)
    closed = re.search(r"WINDOW closed at (\S+) ns, (\d+) errors", text)
    passed = closed is not None and closed.group(2) == "0" and "BENCH FAIL" not in text
    if run == "workload":
        passed = passed and "BENCH PASS" in text
    if not window or not passed or not os.path.isfile(saif):
        return None, f"the {run} run failed or wrote no activity, see {log}"
    return (saif, float(window.group(1)), float(closed.group(1))), None


def read_saif_nets(path, scopes):
    # net lines of the given scopes, by name without escapes
    found = {scope: {} for scope in scopes}
    stack = []
    header = {}
    in_net = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            instance = re.match(r"\(INSTANCE (\S+)", text)
            if instance:
                stack.append(instance.group(1))
                continue
            if text == ")" and stack and not in_net:
                stack.pop()
                continue
            if text == "(NET":
                in_net = True
                continue
            if in_net and text == ")":
                in_net = False
                continue
            net = re.match(r"\((\S+) (\(T0 .*)\)$", text)
            if net:
                scope = "/".join(stack)
                if scope in found:
                    found[scope][net.group(1).replace("\\", "")] = net.group(2)
                continue
            setting = re.match(r"\((TIMESCALE|DURATION) (\S+)\)", text)
            if setting:
                header[setting.group(1)] = setting.group(2)
    return header, found


def write_pin_saif(path, netlist, nets, header, start_ns):
    # only the netlist's nets are traced, since the cell models' inner wires would treble the bench's build, and the
    # reader annotates pins of instances, so every pin gets the figures of its net
    amount, unit = re.match(r"(\d+)(\w+)", header["TIMESCALE"]).groups()
    before = round(start_ns / ({"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit] * int(amount)))
    window = int(header["DURATION"]) - before

    # the simulator counts the time before the window as 0 and a net that is 1 when it opens as one toggle, so that
    # time is taken off T0 and a net held at 1 throughout gets no toggle
    def figures(net):
        times = dict(re.findall(r"\((T\w+) (\d+)\)", nets[net]))
        times = {key: int(value) for key, value in times.items()}
        times["T0"] = max(0, times.get("T0", 0) - before)
        if times.get("TC") == 1 and times["T0"] == 0:
            times["TC"] = 0
        return " ".join(f"({key} {value})" for key, value in times.items())

    def escaped(name):
        return re.sub(r"([\[\]()])", r"\\\1", name)

    pins = 0
    annotated = 0
    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {window})\n (INSTANCE {netlist.top}\n  (NET\n")
        for port in netlist.ports:
            if port in nets:
                handle.write(f"   ({escaped(port)} {figures(port)})\n")
        handle.write("  )\n")
        for name, (_, connections) in netlist.instances.items():
            lines = []
            for pin, net in connections.items():
                pins += 1
                if net in nets:
                    annotated += 1
                    lines.append(f"    ({escaped(pin)} {figures(net)})\n")
            if lines:
                handle.write(f"  (INSTANCE {name}\n   (NET\n" + "".join(lines) + "   )\n  )\n")
        handle.write(" )\n)\n")
    return annotated, pins


def pin_activity(args, run, saif, start_ns):
    lane_scope = f"{args.scope}/gen_lane[{MEASURED_LANE}].u_lane"
    header, nets = read_saif_nets(saif, [args.scope, lane_scope])
    files = {}
    for level, netlist, scope in (("top", args.top_view, args.scope), ("lane", args.lane_view, lane_scope)):
        files[level] = os.path.join(args.out, f"{run}_{level}.saif")
        annotated, pins = write_pin_saif(files[level], netlist, nets[scope], header, start_ns)
        print(f"{run:8} {level} activity on {annotated} of {pins} pins from {len(nets[scope])} nets")
    return files


def power(args, level, run, saif):
    log = os.path.join(args.out, f"power_{level}_{run}.log")
    if level == "top":
        env = dict(POWER_NETLIST=args.top_netlist, POWER_TOP="ebc_top", POWER_SDC=args.top_sdc,
                   POWER_SPEF=args.top_spef, POWER_PARASITICS=args.top_parasitics,
                   POWER_LIBS=f"{args.libs} {args.lane_lib}")
    else:
        env = dict(POWER_NETLIST=args.lane_netlist, POWER_TOP="ebc_lane", POWER_SDC=args.lane_sdc,
                   POWER_SPEF=args.lane_spef, POWER_PARASITICS="spef",
                   POWER_LIBS=args.libs)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    env = dict(os.environ, POWER_SAIF=saif, POWER_SCOPE=env["POWER_TOP"], POWER_LEFS=args.lefs, PLATFORM_DIR=platform,
               **env)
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
    annotated = re.search(r"^saif\s+(\d+)\s*\n\s*unannotated\s+(\d+)", text, re.M)
    share = None
    if annotated:
        share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(annotated.group(2)))
    if "Total" not in rows:
        return None, share, log
    return rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0), share, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", default="chip", help="name in the verdict")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-spef", default="", help="extracted wires; without it the top's wires are estimated")
    parser.add_argument("--top-def", default="", help="placed or routed DEF for estimated wires")
    parser.add_argument("--top-label", default="routed")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--lane-lib", required=True, help="typical timing view of the lane, whose power is its own")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--lefs", default="")
    parser.add_argument("--scope", default="activity_probe/bench/dut")
    parser.add_argument("--period-ns", default="1.25")
    parser.add_argument("--router", default="openroad -no_init -exit")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()
    name = f"idle power {args.level}"
    os.makedirs(args.out, exist_ok=True)

    # inputs
    args.top_parasitics = "spef" if args.top_spef else "estimate"
    inputs = [args.top_netlist, args.top_sdc, args.lane_netlist, args.lane_sdc, args.lane_spef, args.lane_lib]
    inputs += [args.top_spef] if args.top_spef else [args.top_def]
    missing = [path for path in inputs if not path or not os.path.isfile(os.path.join(args.root, path))]
    if missing:
        print(f"FAIL {name}: missing {', '.join(dict.fromkeys(path or 'a top DEF or SPEF' for path in missing))}")
        return 1
    if args.top_spef:
        args.top_label += ", extracted wires"
    else:
        args.top_spef = args.top_def
        args.top_label += ", wires estimated from the DEF"
    print(f"method: the top and lane {MEASURED_LANE} are measured apart from one gate-level run each, with lanes "
          f"1-{args.lanes - 1} as RTL, and the chip is the top plus {args.lanes} times lane {MEASURED_LANE}")
    print(f"top: {args.top_label}")
    for path in inputs:
        stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(os.path.join(args.root, path))))
        print(f"input {path} ({stamp} UTC)")

    # one bench on the top's netlist with lane 0 as its netlist
    try:
        binary, seconds = build_bench(args)
    except (RuntimeError, FileNotFoundError, LookupError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    print(f"bench built in {seconds / 60.0:.1f} min")

    args.top_view = Netlist(args.top_netlist, "ebc_top")
    args.lane_view = Netlist(args.lane_netlist, "ebc_lane")
    problems = []
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = dict(zip(RUNS, pool.map(lambda run: simulate(args, binary, run), RUNS)))
    activity = {}
    for run in RUNS:
        window, problem = results[run]
        if problem:
            problems.append(problem)
            continue
        print(f"{run:8} window from {window[1]:.0f} ns for {window[2] - window[1]:.0f} ns")
        activity[run] = pin_activity(args, run, window[0], window[1])

    # power of each level at the typical corner, standard cells only
    jobs = [(level, run) for run in activity for level in ("top", "lane")]
    with ThreadPoolExecutor(max_workers=2) as pool:
        reports = dict(zip(jobs, pool.map(lambda job: power(args, job[0], job[1], activity[job[1]][job[0]]), jobs)))
    figures = {}
    for run in RUNS:
        cells = {}
        for level in ("top", "lane"):
            if (level, run) not in reports:
                continue
            value, share, log = reports[(level, run)]
            if value is None:
                problems.append(f"no power report of the {level} in the {run} run, see {log}")
                continue
            if share is None or share < 95.0:
                problems.append(f"activity of {share or 0:.0f}% of the {level}'s pins in the {run} run, see {log}")
            cells[level] = (value, share or 0.0)
        if len(cells) == 2:
            figures[run] = cells["top"][0] + args.lanes * cells["lane"][0]
            print(f"{run:8} top {cells['top'][0]:8.3f} mW ({cells['top'][1]:.0f}% annotated), "
                  f"lane {cells['lane'][0]:7.3f} mW ({cells['lane'][1]:.0f}%), "
                  f"chip {figures[run]:8.3f} mW")

    ratios = {}
    if "workload" in figures:
        for run in ("idle", "outage"):
            if run in figures:
                ratios[run] = 100.0 * figures[run] / figures["workload"]
                if ratios[run] > args.limit_pct:
                    problems.append(f"{run} at {ratios[run]:.1f}% of full load, over {args.limit_pct:.0f}%")
    summary = ", ".join(f"{run} {ratios[run]:.1f}%" for run in ratios) or "no figure"
    if problems or len(ratios) != 2:
        print(f"FAIL {name}: standard cells {summary} of the workload (top {args.top_label}); " + "; ".join(problems))
        return 1
    print(f"PASS {name}: standard cells {summary} of the workload's {figures['workload']:.3f} mW "
          f"(limit {args.limit_pct:.0f}%, top {args.top_label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
