#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from deflayout import Def  # noqa: E402


def sides(layout):
    # each pin goes to the edge that it lies nearest to
    left, bottom, right, top = layout.die
    found = {"west": {}, "east": {}, "south": {}, "north": {}}
    for pin, (x, y, _) in layout.pins.items():
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        found[min(distances, key=distances.get)][pin] = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--narrow", required=True)
    args = parser.parse_args()
    name = "pin positions"

    for path in (args.base, args.narrow):
        if not os.path.isfile(path):
            print(f"FAIL {name}: top not routed yet, missing {path}")
            return 1
    base = Def(args.base)
    narrow = Def(args.narrow)
    if base.die is None or narrow.die is None or not base.pins:
        print(f"FAIL {name}: no die area or pins in the DEFs")
        return 1
    base_sides = sides(base)
    narrow_sides = sides(narrow)
    problems = []

    # west and east pins stay exactly where they were
    for side in ("west", "east"):
        if set(base_sides[side]) != set(narrow_sides[side]):
            changed = sorted(set(base_sides[side]) ^ set(narrow_sides[side]))
            problems.append(f"{side} pins differ: {', '.join(changed[:5])}")
        moved = [pin for pin, place in base_sides[side].items()
                 if pin in narrow_sides[side] and narrow_sides[side][pin] != place]
        if moved:
            pin = moved[0]
            problems.append(f"{len(moved)} {side} pins moved, {pin} from {base_sides[side][pin]} "
                            f"to {narrow_sides[side][pin]}")

    # south pins follow the edge in the same order
    base_order = [pin for pin, _ in sorted(base_sides["south"].items(), key=lambda item: (item[1][0], item[0]))]
    narrow_order = [pin for pin, _ in sorted(narrow_sides["south"].items(), key=lambda item: (item[1][0], item[0]))]
    if base_order != narrow_order:
        first = next((index for index, (one, two) in enumerate(zip(base_order, narrow_order)) if one != two),
                     min(len(base_order), len(narrow_order)))
        problems.append(f"south order differs from position {first}")
    for label, layout, found in (("base", base, base_sides), ("narrowed", narrow, narrow_sides)):
        off_edge = [pin for pin, (_, y) in found["south"].items() if abs(y - layout.die[1]) > 1.0]
        if off_edge:
            problems.append(f"{len(off_edge)} south pins off the {label} south edge")

    # the north edge abuts a neighbour
    for label, found in (("base", base_sides), ("narrowed", narrow_sides)):
        if found["north"]:
            problems.append(f"{len(found['north'])} pins on the {label} north edge")

    counts = ", ".join(f"{side} {len(base_sides[side])}" for side in ("west", "east", "south", "north"))
    height = f"die height {base.die[3] - base.die[1]:.2f} to {narrow.die[3] - narrow.die[1]:.2f} um"
    if problems:
        print(f"FAIL {name}: {counts}; " + "; ".join(problems))
        return 1
    print(f"PASS {name}: {counts} pins, west and east unmoved, south in the same order, north empty ({height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
