#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, INVERTER, Netlist  # noqa: E402
import sim_models  # noqa: E402


class ChainError(Exception):
    pass


def next_stop(netlist, loads, net, chain, blocks):
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            stops.append(("out", None, parity, None))
        for name, pin in loads.get(net, []):
            if name is None:
                if pin == f"scan_out[{chain}]":
                    stops.append(("out", None, parity, None))
                continue
            master, pins = netlist.instances[name]
            if master.startswith("SDF") and pin == "SI":
                stops.append(("flop", name, parity, pin))
            elif master in blocks and pin.startswith("scan_in["):
                stops.append(("block", name, parity, pin))
            elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                frontier.append((pins["Y"], parity))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                frontier.append((pins["Y"], parity ^ 1))
    return stops


def trace(netlist, chain, blocks, block_chains=None):
    loads = netlist.loads()
    net = f"scan_in[{chain}]"
    if net not in netlist.ports:
        raise ChainError(f"{netlist.top}: no port scan_in[{chain}]")
    flops = []
    parity = 0
    visited = set()
    while True:
        stops = next_stop(netlist, loads, net, chain, blocks)
        if len(stops) != 1:
            places = ", ".join(stop[1] or "scan_out" for stop in stops) or "nothing"
            raise ChainError(f"{netlist.top} chain {chain} after {len(flops)} flops: net {net} reaches {places}")
        kind, name, path_parity, pin = stops[0]
        parity ^= path_parity
        if kind == "out":
            return flops, parity
        if name in visited:
            raise ChainError(f"{netlist.top} chain {chain} loops at {name}")
        visited.add(name)
        master, pins = netlist.instances[name]

        # a block's chain continues from its scan input to the scan output of the same index
        if kind == "block":
            index = int(pin[8:-1])
            key = (master, index)
            if key not in block_chains:
                block_chains[key] = trace(blocks[master], index, {}, {})
            inner, inner_parity = block_chains[key]
            flops.extend((f"{name}/{flop}", edge) for flop, edge in inner)
            parity ^= inner_parity
            net = pins.get(f"scan_out[{index}]")
            if net is None:
                raise ChainError(f"{netlist.top}: {name} has no net on scan_out[{index}]")
            continue

        flops.append((name, "negedge" if master.startswith("SDFL") else "posedge"))
        parity ^= 1
        if "QN" not in pins:
            raise ChainError(f"{netlist.top} chain {chain}: {name} has no QN net")
        net = pins["QN"]


def latency(flops):
    # scan_in changes a quarter period after a rising edge, and a falling-edge flop takes it half a period later
    time = 0.25
    for _, edge in flops:
        if edge == "posedge":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time)


def write_bench(path, top, ports, clocks, chains, cycles):
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  reg [{count - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append(f"  reg [{count - 1}:0] history [0:{cycles}];")
    lines.append("  integer cycle;")
    lines.append("  integer errors [0:%d];" % (count - 1))
    lines.append("  integer chain;")
    lines.append("")
    connections = []
    for port, direction in sorted(ports.items()):
        if "[" in port:
            continue
        if direction == "input":
            if port in clocks:
                value = "clock"
            elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
                value = "1'b1"
            else:
                value = "'0"
            connections.append(f"    .{port}({value})")
    buses = sorted({port.split("[")[0] for port in ports if "[" in port})
    for bus in buses:
        if bus == "scan_in":
            connections.append("    .scan_in(scan_in)")
        elif bus == "scan_out":
            connections.append("    .scan_out(scan_out)")
        elif ports[f"{bus}[0]"] == "input":
            connections.append(f"    .{bus}('0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1) errors[chain] = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(posedge clock);")
    lines.append("      #2.5;")
    lines.append("      scan_in = {$urandom, $urandom, $urandom};")
    lines.append("      history[cycle] = scan_in;")
    lines.append("      #7;")
    for index, (_, stages, parity) in enumerate(chains):
        lines.append(f"      if (cycle >= {stages} && scan_out[{index}] !== (history[cycle - {stages}][{index}] ^ 1'b{parity}))")
        lines.append(f"        errors[{index}] = errors[{index}] + 1;")
    lines.append("    end")
    for index, (number, stages, _) in enumerate(chains):
        lines.append(f"    $display(\"chain {number} mismatches %0d of {cycles - stages}\", errors[{index}]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a block inside the top")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    name = f"scan shift {args.top}"
    for path in [args.netlist] + args.block:
        if not os.path.isfile(path):
            print(f"FAIL {name}: not routed yet, missing netlist {path}")
            return 1

    # chains from the netlist
    netlist = Netlist(args.netlist, args.top)
    numbers = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in netlist.ports if port.startswith("scan_in["))
    if not numbers:
        print(f"FAIL {name}: no scan_in port")
        return 1
    blocks = {}
    for path in args.block:
        block = Netlist(path)
        blocks[block.top] = block
    chains = []
    block_chains = {}
    try:
        for number in numbers:
            flops, parity = trace(netlist, number, blocks, block_chains)
            length = len(flops)
            chains.append((number, latency(flops), parity, length))
    except ChainError as error:
        print(f"FAIL {name}: {error}")
        return 1
    for number, stages, parity, length in chains:
        print(f"chain {number}: {length} flops, {stages} cycles, {'inverting' if parity else 'not inverting'}")

    # simulation
    cycles = max(stages for _, stages, _, _ in chains) + 512
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args.top, netlist.ports, set(args.clock), [(n, s, p) for n, s, p, _ in chains], cycles)
    stdcells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    try:
        files = sim_models.prepare([args.netlist] + args.block, stdcells, args.macros, os.path.join(args.out, "models"))
    except (FileNotFoundError, LookupError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
             "--Mdir", os.path.join(args.out, "obj"), "-o", "scan_shift", "-CFLAGS", "-O1",
             bench] + files
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.call(build, stdout=log, stderr=subprocess.STDOUT) != 0:
            print(f"FAIL {name}: simulation build failed, see {log.name}")
            return 1
    run = subprocess.run([os.path.join(args.out, "obj", "scan_shift")], capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)

    # verdict
    results = dict((int(a), int(b)) for a, b in re.findall(r"chain (\d+) mismatches (\d+)", run.stdout))
    failed = [number for number, *_ in chains if results.get(number, 1) != 0]
    total = sum(length for *_, length in chains)
    if len(results) != len(chains) or failed:
        wrong = ", ".join(f"chain {number} {results.get(number, 'no result')} of {cycles - stages} bits wrong"
                          for number, stages, *_ in chains if number in failed)
        print(f"FAIL {name}: {len(chains)} chains, {total} flops, {wrong}")
        return 1
    print(f"PASS {name}: {len(chains)} chains, {total} flops, every chain returns its pattern ({cycles} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
