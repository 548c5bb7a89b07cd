#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/ebc_top/results/asap7/ebc_top")
HANDOFF = os.path.join(ROOT, "build/handoff")
EDGES = ("west", "east", "south", "north")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def read_pins(path):
    # signal pins of a DEF: direction, layer and placed point, in microns from the die's south-west corner
    unit = None
    die = None
    pins = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                unit = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    pin = parse_pin(statement)
                    if pin:
                        pins[pin[0]] = pin[1:]
                    statement = ""
    if unit is None or die is None or len(die) != 4 or not pins:
        raise ValueError(f"no units, die area or pins in {path}")
    x0, y0, x1, y1 = die
    placed = {name: (direction, layer, (x - x0) / unit, (y - y0) / unit)
              for name, (direction, layer, x, y) in pins.items()}
    return placed, ((x1 - x0) / unit, (y1 - y0) / unit)


def parse_pin(text):
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
        return None
    name = re.match(r"\s*-\s+(\S+)", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    layer = re.search(r"\+\s+LAYER\s+(\w+)", text)
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not (name and direction and layer and placed):
        raise ValueError(f"unparsed pin: {text.strip()[:120]}")
    return name.group(1), direction.group(1).lower(), layer.group(1), int(placed.group(1)), int(placed.group(2))


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def runs(pins, edge):
    # pins in order along the edge, joined into runs of one bus with consecutive bits at an even pitch
    along = 2 if edge in ("south", "north") else 3
    ordered = sorted(pins.items(), key=lambda item: (item[1][along], item[0]))
    groups = []
    for name, place in ordered:
        found = re.match(r"(.+)\[(\d+)\]$", name)
        bus, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        if groups:
            last = groups[-1]
            pitch = round(place[along] - last["places"][-1][along], 4)
            if (bit is not None and last["bus"] == bus and last["bits"][-1] is not None
                    and abs(bit - last["bits"][-1]) == 1 and place[:2] == last["places"][-1][:2]
                    and (len(last["bits"]) == 1 or pitch == last["pitch"])
                    and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
                last["bits"].append(bit)
                last["places"].append(place)
                last["pitch"] = pitch
                continue
        groups.append(dict(bus=bus, bits=[bit], places=[place], pitch=None))
    return groups


def label(group):
    if group["bits"][0] is None:
        return f"``{group['bus']}``"
    if len(group["bits"]) == 1:
        return f"``{group['bus']}[{group['bits'][0]}]``"
    return f"``{group['bus']}[{group['bits'][0]}]`` to ``[{group['bits'][-1]}]``"


def span(group, along):
    first = group["places"][0][along]
    if len(group["places"]) == 1:
        return f"{first:.3f}"
    return f"{first:.3f} to {group['places'][-1][along]:.3f}, pitch {group['pitch']:.3f}"


def tree_paths(path):
    # rise tables of the clock tree paths of each clock pin, with the input slews of their templates
    with open(path) as handle:
        text = handle.read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    found = {}
    for match in re.finditer(r'timing_type : (max|min)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)',
                             text):
        pin = re.findall(r'pin\("?([\w\[\]]+)"?\)', text[:match.start()])
        if not pin or match.group(2) not in templates:
            raise ValueError(f"unparsed clock tree path in {path}")
        values = [float(value) for value in match.group(3).split(",")]
        found[(pin[-1], match.group(1))] = (values, templates[match.group(2)])
    if not found:
        raise ValueError(f"no clock tree paths in {path}")
    return found


def clock_table(handoff):
    levels = (("base", "ebc_top"), ("narrowed", "ebc_top_narrow"))
    paths = {}
    for outline, level in levels:
        for corner, _ in CORNERS:
            library = os.path.join(handoff, level, f"{level}_{corner}.lib")
            if not os.path.isfile(library):
                raise ValueError(f"no Liberty view {library} (run make handoff)")
            paths[(outline, corner)] = tree_paths(library)
    clocks = sorted({pin for figures in paths.values() for pin, _ in figures})
    slews = sorted({round(index[0], 1) for figures in paths.values() for _, index in figures.values()})
    growth = max(values[-1] - values[0] for figures in paths.values() for values, _ in figures.values())
    top_slew = min(index[-1] for figures in paths.values() for _, index in figures.values())
    lines = [f".. Generated by scripts/integration_tables.py from the Liberty views in {os.path.relpath(handoff, ROOT)};",
             "   run it again after make handoff.", "",
             f".. list-table:: Latency from the clock pin to the registers, ps, at an input slew of "
             f"{' or '.join(f'{slew:g}' for slew in slews)} ps",
             "   :header-rows: 1", "",
             "   * - Clock", "     - Corner", "     - Base min", "     - Base max", "     - Narrowed min",
             "     - Narrowed max"]
    for clock in clocks:
        for corner, name in CORNERS:
            lines += [f"   * - ``{clock}``", f"     - {name}"]
            for outline, _ in levels:
                for side in ("min", "max"):
                    values, _ = paths[(outline, corner)][(clock, side)]
                    lines.append(f"     - {values[0]:.0f}")
    lines += ["", f"The latency grows by at most {growth:.0f} ps at an input slew of {top_slew:.0f} ps.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default=os.path.join(RESULTS, "base/6_final.def"))
    parser.add_argument("--narrow", default=os.path.join(RESULTS, "narrow/6_final.def"))
    parser.add_argument("--handoff", default=HANDOFF, help="views written by make handoff")
    parser.add_argument("--pins", default=os.path.join(ROOT, "doc/integration_pins.rst"))
    parser.add_argument("--clocks", default=os.path.join(ROOT, "doc/integration_clocks.rst"))
    args = parser.parse_args()

    outlines = {}
    for outline, path in (("base", args.base), ("narrow", args.narrow)):
        if not os.path.isfile(path):
            print(f"FAIL integration tables: no final DEF {path}")
            return 1
        try:
            outlines[outline] = read_pins(path)
        except ValueError as error:
            print(f"FAIL integration tables: {error}")
            return 1

    sides = {}
    for outline, (pins, (width, height)) in outlines.items():
        sides[outline] = {edge: {} for edge in EDGES}
        for name, place in pins.items():
            sides[outline][edge_of(place[2], place[3], width, height)][name] = place

    # both outlines must hold the same pins on the same edges, in the same order, for one table to describe them
    problems = []
    for edge in EDGES:
        base_groups = runs(sides["base"][edge], edge)
        narrow_groups = runs(sides["narrow"][edge], edge)
        shape = [(group["bus"], group["bits"]) for group in base_groups]
        if shape != [(group["bus"], group["bits"]) for group in narrow_groups]:
            problems.append(f"the {edge} pins differ in name or order between the outlines")
        for one, two in zip(base_groups, narrow_groups):
            if [place[:2] for place in one["places"]] != [place[:2] for place in two["places"]]:
                problems.append(f"{label(one)} changes direction or layer between the outlines")
    if sides["base"]["north"] or sides["narrow"]["north"]:
        problems.append("pins on the north edge")

    # the outlines share their north edge, so the west and east pins keep their distance from it and the south pins
    # their x
    cut = outlines["base"][1][1] - outlines["narrow"][1][1]
    for edge, along, shift in (("west", 3, cut), ("east", 3, cut), ("south", 2, 0.0)):
        moved = [name for name, place in sides["base"][edge].items()
                 if name in sides["narrow"][edge]
                 and abs(place[along] - sides["narrow"][edge][name][along] - shift) > 0.0005]
        if moved:
            problems.append(f"{len(moved)} {edge} pins moved against the north edge, {sorted(moved)[0]} first")
    if problems:
        print("FAIL integration tables: " + "; ".join(problems))
        return 1

    lines = [f".. Generated by scripts/integration_tables.py from {os.path.relpath(args.base, ROOT)} and",
             f"   {os.path.relpath(args.narrow, ROOT)}; run it again after a layout change.", ""]
    for edge in ("west", "east", "south"):
        along = 2 if edge == "south" else 3
        coordinate = "x" if edge == "south" else "y"
        base_groups = runs(sides["base"][edge], edge)
        narrow_groups = runs(sides["narrow"][edge], edge)
        count = len(sides["base"][edge])
        lines += [f".. list-table:: {edge.capitalize()} edge, {count} pins, {coordinate} in um".rstrip(),
                  "   :header-rows: 1", "",
                  "   * - Pins", "     - Dir", "     - Layer", f"     - Base {coordinate}", f"     - Narrowed {coordinate}"]
        for one, two in zip(base_groups, narrow_groups):
            lines += [f"   * - {label(one)}", f"     - {one['places'][0][0]}", f"     - {one['places'][0][1]}",
                      f"     - {span(one, along)}", f"     - {span(two, along)}"]
        lines.append("")
    try:
        clocks = clock_table(args.handoff)
    except ValueError as error:
        print(f"FAIL integration tables: {error}")
        return 1
    with open(args.pins, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.clocks, "w") as handle:
        handle.write("\n".join(clocks))
    total = sum(len(sides["base"][edge]) for edge in EDGES)
    print(f"PASS integration tables: {total} pins of both outlines in {os.path.relpath(args.pins, ROOT)}, clock "
          f"latency in {os.path.relpath(args.clocks, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
