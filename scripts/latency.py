#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_build  # noqa: E402


def judge(text, limit):
    latencies = [int(value) for value in re.findall(r"^LATENCY packet \d+ cycles (\d+)", text, re.M)]
    packets = re.search(r"^case \S+: .*?, (\d+) packets", text, re.M)
    problems = []
    if "BENCH PASS" not in text:
        problems.append("the workload run did not pass")
    if re.search(r"Assertion failed|%Error", text):
        problems.append("an assertion failed")
    if packets is None:
        problems.append("no packet count in the log")
    elif len(latencies) != int(packets.group(1)):
        problems.append(f"{len(latencies)} latencies for {packets.group(1)} packets")
    if not latencies:
        return None, problems + ["no latency measured"]
    over = [value for value in latencies if value > limit]
    if over:
        problems.append(f"{len(over)} packets over {limit} cycles")
    return latencies, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=16)
    parser.add_argument("--log", help="judge this workload log instead of running the bench")
    args = parser.parse_args()
    name = "latency"

    if args.log:
        if not os.path.isfile(args.log):
            print(f"FAIL {name}: missing log {args.log}")
            return 1
        with open(args.log) as handle:
            text = handle.read()
    else:
        files = bench_build.rtl_files(args.root, ["rtl/common", "rtl/lane", "rtl/top", "sim/macros"])
        files += [os.path.join(args.root, "tb/ebc_tb.sv"), os.path.join(args.root, "scripts/latency_probe.sv")]
        try:
            binary = bench_build.build("latency_probe", files, args.out)
        except RuntimeError as error:
            print(f"FAIL {name}: {error}")
            return 1
        log = os.path.join(args.out, "workload.log")
        _, text = bench_build.run(binary, ["+test=workload", "+period_ns=1.25"], log, args.root)

    latencies, problems = judge(text, args.limit)
    if latencies:
        figure = f"worst {max(latencies)} cycles over {len(latencies)} packets (limit {args.limit})"
    else:
        figure = "no figure"
    if problems:
        print(f"FAIL {name}: {figure}; " + "; ".join(problems))
        return 1
    print(f"PASS {name}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
