#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

from gds_clean import Failure as CleanFailure, cell_content, remove_repeats, write as write_gds

FLOW = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "common")
CORNERS = ("slow", "typical", "fast")
RUNS = ("workload", "idle", "outage")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def session(args, script, name, env):
    log = os.path.join(args.out, "logs", f"{name}.log")
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.call(shlex.split(args.router) + [os.path.join(FLOW, script)], stdout=handle,
                               stderr=subprocess.STDOUT, env=dict(os.environ, **env), cwd=args.root)
    with open(log) as handle:
        text = handle.read()
    if code != 0 or re.search(r"^\[ERROR ", text, re.M):
        raise Failure(f"{name} failed (exit {code}), see {log}")
    args.times.append((name, time.time() - start))
    return text


def load_config(root, path, seen=None):
    # a sign-off configuration with the files that it includes, later ones over earlier ones
    seen = seen if seen is not None else set()
    if path in seen:
        return {}
    seen.add(path)
    with open(os.path.join(root, path), "rb") as handle:
        config = tomllib.load(handle)
    merged = {}
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in load_config(root, include, seen).items():
            if isinstance(value, dict) and isinstance(merged.get(key), dict):
                merged[key].update(value)
            else:
                merged[key] = value
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key].update(value)
        else:
            merged[key] = value
    return merged


def nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.search(r"nom_voltage\s*:\s*([\d.]+)", line)
            if found:
                return float(found.group(1))
    raise Failure(f"no nom_voltage in {path}")


def base_env(args, corner, spef, extract, sdc):
    return dict(HANDOFF_LIBS=" ".join(args.libs[corner]), HANDOFF_DB=args.source + ".odb", HANDOFF_CORNER=corner,
                HANDOFF_SPEF=spef, HANDOFF_EXTRACT="1" if extract else "0", HANDOFF_RCX_RULES=args.rcx,
                HANDOFF_SDC=sdc,
                HANDOFF_TYPICAL_CELLS="" if corner == "typical" else args.typical_cells,
                HANDOFF_TYPICAL_PINS="" if corner == "typical" or not args.block else args.block_ports)


def views(args):
    func = args.modes["func"]
    for corner in CORNERS:
        spef = os.path.join(args.out, f"{args.level}_{corner}.spef")
        env = base_env(args, corner, spef, True, func)
        env.update(TIMING_VIEWS="1", HANDOFF_LIBRARY=f"{args.level}_{corner}",
                   HANDOFF_LIB=os.path.join(args.out, f"{args.level}_{corner}.lib"),
                   HANDOFF_LEF=os.path.join(args.out, f"{args.level}.lef") if corner == "slow" else "",
                   HANDOFF_LATENCY=os.path.join(args.out, "reports", f"clock_latency_{corner}.rpt"),
                   HANDOFF_TYPICAL_PORTS=args.typical_ports if corner == "slow" else "")
        session(args, "handoff_views.tcl", f"views_{corner}", env)


def timing(args):
    rows = []
    for mode, sdc in args.modes.items():
        for corner in CORNERS:
            spef = os.path.join(args.out, f"{args.level}_{corner}.spef")
            summary = os.path.join(args.out, "logs", f"timing_{mode}_{corner}.txt")
            env = base_env(args, corner, spef, False, sdc)
            env.update(HANDOFF_REPORT=os.path.join(args.out, "reports", f"timing_{mode}_{corner}.rpt"),
                       HANDOFF_SUMMARY=summary,
                       HANDOFF_SDC_OUT=os.path.join(args.out, f"{args.level}_{mode}.sdc") if corner == "slow" else "")
            env["TIMING_VIEWS"] = "0"
            session(args, "handoff_timing.tcl", f"timing_{mode}_{corner}", env)
            rows.append((mode, corner, read_timing_summary(summary)))
    return rows


def read_timing_summary(path):
    found = {"setup": {"worst": [], "failing": None}, "hold": {"worst": [], "failing": None}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["worst"] and len(words) == 7:
                found[words[1]]["worst"].append((float(words[2]), words[3] == "1", words[4], words[5], words[6]))
            elif words[:1] == ["failing"] and len(words) == 5:
                found[words[1]]["failing"] = (int(words[2]), float(words[3]), int(words[4]))
            else:
                raise Failure(f"unparsed line in {path}: {line.strip()}")
    for side, figures in found.items():
        if not figures["worst"] or figures["failing"] is None:
            raise Failure(f"no {side} figures in {path}")
    return found


def write_timing(args, rows):
    lines = [f"Timing of {args.level} from {args.source}.odb, on each corner's own SPEF, with propagated clocks and",
             "the constraints of each mode as in the layout (driving cells included). Times in ps.",
             "",
             f"{'mode':6} {'corner':8} {'setup WNS':>10} {'TNS':>9} {'failing':>8} {'hold WNS':>10} {'TNS':>9} "
             f"{'failing':>8}  note"]
    estimates = []
    for mode, corner, found in rows:
        cells = []
        note = []
        for side in ("setup", "hold"):
            worst = found[side]["worst"][0]
            count, total, typical = found[side]["failing"]
            cells += [f"{worst[0]:+10.1f}", f"{total:9.1f}", f"{count:8d}"]
            if worst[1] or typical:
                note.append(f"{side} estimate")
                text = f"{mode} {corner} {side}: the worst path {'passes' if worst[1] else 'does not pass'} them"
                if count:
                    text += f", and {typical} of the {count} failing endpoints do"
                estimates.append(text)
        lines.append(f"{mode:6} {corner:8} " + " ".join(cells) + "  " + ", ".join(note))
    lines += ["", "Worst path of each group (slack in ps, capturing clock, startpoint, endpoint; * marks a path that "
              "passes a pin timed from the SRAMs' typical views):"]
    for mode, corner, found in rows:
        for side in ("setup", "hold"):
            for slack, typical, clock, start, end in found[side]["worst"]:
                lines.append(f"  {mode} {corner} {side} {slack:+.1f}{'*' if typical else ''} {clock} {start} -> {end}")
    if estimates:
        lines += ["", "Estimates: the SRAMs have typical views only, which stand in at the slow and fast corners."]
        lines += [f"  {text}" for text in estimates]
        lines += ["  The lane's constraints give the SRAMs twice the derate of the other cells for this reason."]
    with open(os.path.join(args.out, "reports", "timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return estimates


def signoff_drop(args, def_hash):
    path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(path):
        return None, f"no sign-off report {path}", None
    with open(path) as handle:
        report = json.load(handle)
    if def_hash not in report.get("inputs", {}).values():
        return None, f"the sign-off report {path} was made from another DEF", None
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return None, f"the sign-off report {path} has no drop figures", None
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    rails = {}
    for rail in ("VDD", "VSS"):
        text = items.get(f"drop/{rail}")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", text or "")
        if not found:
            raise Failure(f"unparsed drop of {rail} in {path}: {text}")
        rails[rail] = dict(percent=float(found.group(1)), limit=float(found.group(2)), mv=float(found.group(3)),
                           where=found.group(4))
    notes = check.get("notes", [])
    power = report.get("figures", {}).get("power_mw")
    power = power / 1e3 if isinstance(power, (int, float)) else None
    return rails, f"sign-off report {path} ({check['status']}); " + " ".join(notes), power


def router_drop(args, limit):
    config = load_config(args.root, args.signoff_config)
    sources = config.get("power", {}).get("sources", {})
    env = base_env(args, "typical", os.path.join(args.out, f"{args.level}_typical.spef"), False, args.modes["func"])
    env.update(TIMING_VIEWS="0", HANDOFF_TYPICAL_CELLS="", HANDOFF_TYPICAL_PINS="",
               HANDOFF_WORK=os.path.join(args.out, "logs"),
               HANDOFF_SAIF=args.saif, HANDOFF_SAIF_SCOPE=args.saif_scope,
               HANDOFF_VOLTAGE=str(nominal_voltage(args.libs["typical"][0])), HANDOFF_BLOCK_POWER="")
    if not os.path.isfile(args.saif):
        raise Failure(f"no workload activity {args.saif} (run make own-idle-power)")
    basis = f"workload activity of {args.saif}"
    if args.block:
        with open(os.path.join(args.block_dir, "reports", "ir.json")) as handle:
            block_power = json.load(handle)["power_w"]
        if block_power is None:
            raise Failure(f"no power of {args.block} in its hand-off, whose drop came without one")
        env["HANDOFF_BLOCK_POWER"] = f"{args.block} {block_power}"
        basis += f", each {args.block} at its own {block_power * 1e3:.2f} mW"
    for rail in ("VDD", "VSS"):
        env[f"HANDOFF_SOURCES_{rail}"] = ""
        if rail in sources:
            path = os.path.join(args.out, "logs", f"bumps_{rail}.txt")
            with open(path, "w") as handle:
                for _, x, y in sources[rail]:
                    handle.write(f"{x} {y}\n")
            env[f"HANDOFF_SOURCES_{rail}"] = path
    where = f"{len(sources.get('VDD', []))} bump points of {args.signoff_config} [power]" if sources else \
        "points along the block's own pin shapes"
    text = session(args, "handoff_ir.tcl", "ir", env)

    annotated = re.search(r"^saif\s+(\d+)\s*\n\s*unannotated\s+(\d+)", text, re.M)
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    reports = re.findall(r"Net\s+: (\w+).*?Supply voltage\s+: (\S+) V.*?Worstcase IR drop: (\S+) V\s*\n"
                         r"Percentage drop\s+: (\S+) %", text, re.S)
    if not annotated or not total or len(reports) != 2:
        raise Failure(f"the router's drop analysis gave no activity, power or drop figures, see {args.out}/logs/ir.log")
    share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(annotated.group(2)))
    rails = {}
    for rail, supply, drop, percent in reports:
        worst = worst_instance(os.path.join(args.out, "logs", f"voltage_{rail}.csv"), rail, float(supply))
        rails[rail] = dict(percent=float(percent), limit=limit, mv=float(drop) * 1e3, where=worst)
    power = float(total.group(1))
    note = (f"router's analyze_power_grid at the typical corner, static, sources at {where}; power {power * 1e3:.2f} mW "
            f"from {basis} ({share:.1f}% of pins annotated); not the sign-off figure")
    return rails, note, power


def worst_instance(path, rail, supply):
    worst = None
    with open(path) as handle:
        next(handle)
        for line in handle:
            instance, _, _, x, y, volts = line.rstrip("\n").rsplit(",", 5)
            drop = abs(float(volts) - supply)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, x, y)
    os.remove(path)
    if worst is None:
        raise Failure(f"no voltages in {path}")
    return f"{worst[1].replace(chr(92), '')} ({float(worst[2]):.3f}, {float(worst[3]):.3f})"


def drop_report(args, def_hash):
    config = load_config(args.root, args.signoff_config)
    limit = config.get("limits", {}).get("ir_drop_pct")
    rails, note, power = signoff_drop(args, def_hash)
    if rails is None:
        reason = note
        rails, note, power = router_drop(args, limit)
        note = f"{reason}, so: {note}"
    lines = [f"Static IR drop of {args.level} ({args.source}.def)", "", f"{'rail':5} {'drop %':>8} {'mV':>7} "
             f"{'limit %':>8}  worst instance"]
    for rail in ("VDD", "VSS"):
        figures = rails[rail]
        over = "  over the limit" if figures["limit"] is not None and figures["percent"] > figures["limit"] else ""
        limit = f"{figures['limit']:8.2f}" if figures["limit"] is not None else f"{'-':>8}"
        lines.append(f"{rail:5} {figures['percent']:8.3f} {figures['mv']:7.2f} {limit}  {figures['where']}{over}")
    lines += ["", f"Source: {note}.",
              "The SRAMs' power comes from their typical views, which is the corner of this analysis."]
    with open(os.path.join(args.out, "reports", "ir.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "reports", "ir.json"), "w") as handle:
        json.dump(dict(rails=rails, source=note, power_w=power), handle, indent=1)
    return rails, note


def power_rows(path):
    with open(path) as handle:
        text = handle.read()
    rows = {}
    for group, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                   text, re.M):
        rows[group] = float(total) * 1e3
    if "Total" not in rows:
        raise Failure(f"no power report in {path} (run make own-idle-power)")
    netlist = re.search(r"^read (\S+\.v) ", text, re.M)
    wires = re.search(r"^read (\S+\.(spef|def)) ", text, re.M)
    return rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0), netlist.group(1) if netlist else None, \
        wires.group(1) if wires else None


def idle_report(args):
    figures = {}
    measured = {}
    for run in RUNS:
        for part in ("top", "lane"):
            path = os.path.join(args.power, f"power_{part}_{run}.log")
            if not os.path.isfile(path):
                raise Failure(f"no idle power output {path} (run make own-idle-power)")
            figures[(part, run)], netlist, wires = power_rows(path)
            measured[part] = (netlist, wires, path)
    lines = [f"Idle and outage power of the standard cells against the workload, at the typical corner, from the "
             f"outputs of make own-idle-power in {args.power}.",
             "The SRAMs are left out of these figures, so none rests on their typical-only views.", ""]
    if args.block:
        lines.append(f"{'run':9} {'top mW':>8} {'lane mW':>8} {'chip mW':>9} {'share':>7}")
        chip = {run: figures[("top", run)] + args.lanes * figures[("lane", run)] for run in RUNS}
        for run in RUNS:
            share = 100.0 * chip[run] / chip["workload"]
            lines.append(f"{run:9} {figures[('top', run)]:8.3f} {figures[('lane', run)]:8.3f} {chip[run]:9.3f} "
                         f"{share:6.1f}%")
        lines.append("")
        lines.append(f"The chip figure is the top plus {args.lanes} times lane 0, which was simulated as its netlist.")
    else:
        lines.append(f"{'run':9} {'lane mW':>8} {'share':>7}")
        for run in RUNS:
            share = 100.0 * figures[("lane", run)] / figures[("lane", "workload")]
            lines.append(f"{run:9} {figures[('lane', run)]:8.3f} {share:6.1f}%")
    netlist, wires, path = measured["top" if args.block else "lane"]
    if netlist:
        lines.append(f"Measured on the netlist {netlist} with the extracted wires of {wires}.")
        source = args.source + ".v"
    else:
        lines.append(f"Measured on the layout {wires} with wires estimated from it.")
        source = args.source + ".def"
    measured_file = netlist or wires
    notes = []
    if args.block and measured_file and os.path.realpath(measured_file) != os.path.realpath(source):
        notes.append(f"the hand-off source is {source}, not the one measured")
    elif os.path.getmtime(source) > os.path.getmtime(path):
        notes.append(f"{source} is newer than the measurement")
    if notes:
        lines.append("Stale: " + "; ".join(notes) + "; run make own-idle-power again.")
    with open(os.path.join(args.out, "reports", "idle_power.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return notes


def lane_cell(path, name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return sum(1 for _ in cell.each_inst()), shapes


def design_name(path):
    with open(path) as handle:
        names = re.findall(r"^module (\w+)", handle.read(), re.M)
    if len(names) != 1:
        raise Failure(f"{path} holds {len(names)} modules, one expected")
    return names[0]


def die_area(path):
    unit = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                unit = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if unit is None or len(numbers) != 4:
                    raise Failure(f"unparsed die area in {path}: {line.strip()}")
                return [value / unit for value in numbers]
    raise Failure(f"no die area in {path}")


def move_to_origin(args, x0, y0, x1, y1):
    # the abstract writer keeps the layout's coordinates and sizes the macro from 0,0, which for a die that does not
    # start there claims the strip below it; the LEF and the GDS are moved together so that the die starts at 0,0
    path = os.path.join(args.out, f"{args.level}.lef")
    with open(path) as handle:
        lines = handle.readlines()
    moved = []
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            line = f"  SIZE {x1 - x0:.3f} BY {y1 - y0:.3f} ;\n"
        elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
            values = [float(value) for value in words[1:5]]
            values = [values[0] - x0, values[1] - y0, values[2] - x0, values[3] - y0]
            line = line[:len(line) - len(line.lstrip())] + "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".")
                                                                             for value in values) + " ;\n"
        elif words[:1] in (["RECT"], ["POLYGON"], ["PATH"], ["ORIGIN"], ["VIA"]):
            raise Failure(f"{path} has a shape that is not moved: {line.strip()}")
        moved.append(line)
    with open(path, "w") as handle:
        handle.writelines(moved)

    import klayout.db as db
    path = os.path.join(args.out, f"{args.level}.gds")
    layout = db.Layout()
    layout.read(path)
    cells = layout.top_cells()
    if len(cells) != 1:
        raise Failure(f"{path} has {len(cells)} top cells")
    cells[0].transform(db.Trans(-round(x0 / layout.dbu), -round(y0 / layout.dbu)))
    box = cells[0].dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3:
        raise Failure(f"{path} does not start at 0,0 after the move: {box}")
    write_gds(layout, path)


def rename_cell(args, old, new):
    # the narrowed outline hands off under a name of its own, so that one chip library can hold both outlines
    rules = {".v": [(rf"^module {old} \(", f"module {new} (")],
             ".lef": [(rf"^MACRO {old}$", f"MACRO {new}"), (rf"^  FOREIGN {old} 0 0 ;$", f"  FOREIGN {new} 0 0 ;"),
                      (rf"^END {old}$", f"END {new}")],
             ".lib": [(rf'^  cell \("{old}"\) \{{$', f'  cell ("{new}") {{')],
             ".spef": [(rf'^\*DESIGN "{old}"$', f'*DESIGN "{new}"')],
             ".sdc": [(rf"^current_design {old}$", f"current_design {new}")]}
    for name in sorted(os.listdir(args.out)):
        path = os.path.join(args.out, name)
        suffix = os.path.splitext(name)[1]
        if suffix not in rules or not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        for pattern, replacement in rules[suffix]:
            text, count = re.subn(pattern, replacement, text, flags=re.M)
            if count != 1:
                raise Failure(f"{path}: {count} lines match {pattern!r}, one expected")
        with open(path, "w") as handle:
            handle.write(text)

    # the top's own vias are renamed with it, since the other outline holds vias of the same names and other sizes
    import klayout.db as db
    path = os.path.join(args.out, f"{args.level}.gds")
    layout = db.Layout()
    layout.read(path)
    cells = layout.top_cells()
    if len(cells) != 1 or cells[0].name != old or layout.cell(new) is not None:
        raise Failure(f"{path} does not hold one top cell {old} and no cell {new}")
    top = cells[0]
    below = set()
    if args.block:
        block = layout.cell(args.block)
        if block is None:
            raise Failure(f"{path} holds no cell {args.block}")
        below = set(block.called_cells()) | {block.cell_index()}
    before = {layout.cell(index).name: cell_content(layout, layout.cell(index)) for index in top.called_cells()}
    before[old] = cell_content(layout, top)
    renamed = {old: new}
    for index in top.called_cells():
        name = layout.cell(index).name
        if index not in below and name.startswith("VIA_"):
            renamed[name] = f"{new}_{name}"
    taken = [name for name in renamed.values() if layout.cell(name) is not None]
    if taken:
        raise Failure(f"{path} already holds cells {', '.join(taken)}")
    for name, to in renamed.items():
        layout.rename_cell(layout.cell(name).cell_index(), to)
    write_gds(layout, path)

    layout = db.Layout()
    layout.read(path)
    after = {}
    for cell in layout.each_cell():
        after[cell.name] = cell_content(layout, cell, {to: name for name, to in renamed.items()})
    back = {renamed.get(name, name): content for name, content in before.items()}
    if set(after) != set(back) or any(after[name] != back[name] for name in back):
        raise Failure(f"{path}: the cells differ from those before the rename")
    args.renamed_vias = len(renamed) - 1


def levels_check(args):
    # the lane inside the merged GDS against the lane handed off beside it
    block_gds = os.path.join(args.block_dir, f"{args.block}.gds")
    inside = lane_cell(os.path.join(args.out, f"{args.level}.gds"), args.block)
    own = lane_cell(block_gds, args.block)
    if inside is None or own is None:
        return f"no cell {args.block} in the merged GDS or in {block_gds}"
    if inside != own:
        layers = sorted(key for key in set(inside[1]) | set(own[1]) if inside[1].get(key) != own[1].get(key))
        return (f"the {args.block} inside {args.level}.gds differs from {block_gds}: {inside[0]} against {own[0]} "
                f"instances, shapes differ on {len(layers)} layers")
    return None


def manifest(args, estimates, drop_note, idle_notes, levels):
    files = sorted(name for name in os.listdir(args.out) if os.path.isfile(os.path.join(args.out, name)))
    content = {".gds": "GDS" + (" (the top merged with its lanes)" if args.block else ""),
               ".lef": "LEF abstract (write_abstract_lef on the routed database)",
               ".v": "netlist", ".lib": "Liberty", ".spef": "extracted parasitics", ".sdc": "constraints as timed"}
    lines = [f"Hand-off of {args.level}, written by make handoff from {args.source}.odb and the files beside it.", ""]
    for name in files:
        path = os.path.join(args.out, name)
        kind = content.get(os.path.splitext(name)[1], "")
        corner = next((corner for corner in CORNERS if f"_{corner}." in name), None)
        if corner:
            kind += f", {corner} corner"
        lines.append(f"{name:32} {os.path.getsize(path):>11} {sha256(path)[:16]}  {kind}")
    lines += ["",
              "Liberty: one corner a session (SS, TT, FF), timed on that corner's SPEF with propagated clocks, from the",
              f"function-mode constraints without driving cells ({os.path.relpath(args.modes['func'], args.root)}, "
              "TIMING_VIEWS=1).",
              "SPEF: the kit has one set of extraction rules, so each corner's file is extracted from the same model",
              "(typical wires); the corners differ in their cells only.",
              "SDC: written by the router after reading each mode's constraints at the slow corner, with the",
              "reference pins of the port delays resolved on this layout."]
    lines += ["", f"GDS: {args.repeats} repeated shapes and instances removed (scripts/gds_clean.py); every cell holds the",
              "same set of shapes and instances as before."]
    if args.renamed:
        lines += ["", f"Cell name: the GDS top cell, LEF macro, Liberty cell, netlist module, SPEF design and SDC design are",
                  f"renamed from {args.renamed[0]} to {args.renamed[1]}, and the top's own {args.renamed_vias} via cells "
                  f"take the prefix {args.renamed[1]}_;",
                  f"the routed layout, its sign-off and the reports keep {args.renamed[0]}. Every cell holds the same "
                  "shapes and instances after the rename."]
    if any(args.offset):
        lines += [f"LEF and GDS: the die starts at ({args.offset[0]:.3f}, {args.offset[1]:.3f}) um in the layout, so both "
                  "are moved to put",
                  "its south-west corner at 0,0; the DEF, SPEF and reports keep the layout's coordinates."]
    with open(args.typical_ports) as handle:
        ports = handle.read().split()
    if ports or estimates:
        lines += ["", "Estimates: the SRAMs have typical views only, which stand in at the slow and fast corners."]
    if ports:
        lines += [f"  Liberty and timing at these {len(ports)} ports pass pins timed from those views: "
                  + " ".join(port.split("/", 1)[1] for port in ports)]
    lines += [f"  {text}" for text in estimates]
    lines += ["", f"IR drop: {drop_note}."]
    lines += [f"Idle power: {note}." for note in idle_notes]
    if levels:
        lines += ["", f"Levels: {levels}."]
    lines += ["", "Sessions (s): " + ", ".join(f"{name} {seconds:.0f}" for name, seconds in args.times)]
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--level", required=True, help="name of the hand-off folder and its files")
    parser.add_argument("--source", required=True, help="routed database without its suffix (.odb, .def, .v, .gds)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--rcx", required=True, help="extraction rules")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-libs", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, the first one func")
    parser.add_argument("--typical-cells", default="", help="cells with typical timing views only")
    parser.add_argument("--block", default="", help="NAME=FOLDER of a block's own hand-off")
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder for this level")
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--saif", required=True, help="workload activity from make own-idle-power")
    parser.add_argument("--saif-scope", required=True)
    parser.add_argument("--power", required=True, help="output folder of make own-idle-power")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--cell", default="", help="name of the views' cell, if not the netlist's own")
    args = parser.parse_args()
    args.times = []
    args.libs = {corner: getattr(args, f"{corner}_libs").split() for corner in CORNERS}
    args.modes = dict(mode.split("=", 1) for mode in args.mode)
    args.block, _, args.block_dir = args.block.partition("=")
    name = f"handoff {args.level}"

    # inputs
    needed = [args.source + suffix for suffix in (".odb", ".def", ".v", ".gds")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {name}: no routed results {', '.join(missing)}; route the level first")
        return 1
    if args.block:
        args.block_ports = os.path.join(args.block_dir, "reports", "typical_ports.txt")
        needed = [args.block_ports, os.path.join(args.block_dir, "reports", "ir.json"),
                  os.path.join(args.block_dir, f"{args.block}.gds")]
        needed += [os.path.join(args.block_dir, f"{args.block}_{corner}.lib") for corner in CORNERS]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            print(f"FAIL {name}: the hand-off of {args.block} lacks {', '.join(missing)}")
            return 1
    needed = list(args.modes.values()) + [lib for libs in args.libs.values() for lib in libs]
    needed += [args.rcx, os.path.join(args.root, args.signoff_config)]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing or "func" not in args.modes:
        print(f"FAIL {name}: missing {', '.join(missing) or 'a func mode'}")
        return 1

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.join(args.out, "reports"))
    os.makedirs(os.path.join(args.out, "logs"))
    args.typical_ports = os.path.join(args.out, "reports", "typical_ports.txt")

    try:
        start = time.time()
        shutil.copyfile(args.source + ".gds", os.path.join(args.out, f"{args.level}.gds"))
        shutil.copyfile(args.source + ".v", os.path.join(args.out, f"{args.level}.v"))
        args.times.append(("copies", time.time() - start))

        views(args)
        x0, y0, x1, y1 = die_area(args.source + ".def")
        args.offset = (x0, y0)
        if x0 or y0:
            move_to_origin(args, x0, y0, x1, y1)
        rows = timing(args)
        estimates = write_timing(args, rows)
        rails, drop_note = drop_report(args, sha256(args.source + ".def"))
        idle_notes = idle_report(args)
        start = time.time()
        args.repeats = remove_repeats(os.path.join(args.out, f"{args.level}.gds"))
        args.times.append(("repeats", time.time() - start))
        args.renamed = None
        design = design_name(args.source + ".v")
        if args.cell and args.cell != design:
            start = time.time()
            rename_cell(args, design, args.cell)
            args.renamed = (design, args.cell)
            args.times.append(("rename", time.time() - start))
        levels = None
        if args.block:
            start = time.time()
            levels = levels_check(args)
            args.times.append(("levels", time.time() - start))
        manifest(args, estimates, drop_note, idle_notes, levels)
    except (Failure, CleanFailure, OSError, KeyError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    setup = min(found["setup"]["worst"][0][0] for _, _, found in rows)
    hold = min(found["hold"]["worst"][0][0] for _, _, found in rows)
    drop = ", ".join(f"{rail} {rails[rail]['percent']:.2f}%" for rail in ("VDD", "VSS"))
    summary = f"worst setup {setup:+.1f} ps, hold {hold:+.1f} ps over both modes and three corners, drop {drop}"
    if levels:
        print(f"FAIL {name}: {levels}; views written to {args.out} ({summary})")
        return 1
    print(f"PASS {name}: views and reports in {args.out} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
