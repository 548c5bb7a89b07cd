#!/usr/bin/env python3
# Checks that hand-off GDS files can share one chip library: every file has one top cell of a name of its own, and a
# cell that several files hold is the same in each of them.
import sys

import klayout.db as db


def content(layout, name):
    cell = layout.cell(name)
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes += [(info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each()]
    instances = [(layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.cell_inst.a),
                  str(instance.cell_inst.b), instance.cell_inst.na, instance.cell_inst.nb)
                 for instance in cell.each_inst()]
    return layout.dbu, sorted(shapes), sorted(instances)


def main(paths):
    if len(paths) < 2:
        print("FAIL library: give two or more GDS files")
        return 1
    layouts = {}
    for path in paths:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL library: cannot read {path}: {error}")
            return 1
        layouts[path] = layout

    errors = []
    tops = {}
    for path, layout in layouts.items():
        cells = layout.top_cells()
        if len(cells) != 1:
            errors.append(f"{path} has {len(cells)} top cells")
            continue
        tops.setdefault(cells[0].name, []).append(path)
    errors += [f"top cell {name} in {', '.join(files)}" for name, files in sorted(tops.items()) if len(files) > 1]

    # each shared cell against its first holder, children by name, so the whole tree below it is compared
    holders = {}
    for path, layout in layouts.items():
        for cell in layout.each_cell():
            holders.setdefault(cell.name, []).append(path)
    shared = 0
    for name, files in sorted(holders.items()):
        if len(files) < 2:
            continue
        shared += 1
        first = content(layouts[files[0]], name)
        for other in files[1:]:
            if content(layouts[other], name) != first:
                errors.append(f"cell {name} differs between {files[0]} and {other}")

    if errors:
        for error in errors:
            print(f"  {error}")
        print(f"FAIL library: {len(errors)} conflicts in {len(paths)} files")
        return 1
    print(f"PASS library: top cells {', '.join(sorted(tops))}, {shared} shared cells the same in every file")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
