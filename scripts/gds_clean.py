#!/usr/bin/env python3
# Removes repeated shapes and instances from every cell of a GDS file and writes it again in place. The flow's GDS
# merge adds a cell's shapes again for every input file that holds the cell, so the kit's cells and the vias shared
# with a block come twice or more. Each cell must hold the same set of shapes and instances afterwards.
import sys

import klayout.db as db


class Failure(Exception):
    pass


def cell_content(layout, cell, names=None):
    # shapes and instances as sets, with child cell names mapped through names
    names = names or {}
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    instances = set()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        instances.add((names.get(child, child), str(instance.cplx_trans), str(instance.cell_inst.a),
                       str(instance.cell_inst.b), instance.cell_inst.na, instance.cell_inst.nb))
    return shapes, instances


def write(layout, path):
    # no timestamps, so that the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def remove_repeats(path):
    layout = db.Layout()
    layout.read(path)
    before = {cell.name: cell_content(layout, cell) for cell in layout.each_cell()}

    removed = 0
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            seen = set()
            repeats = []
            for shape in cell.shapes(index).each():
                key = str(shape)
                if key in seen:
                    repeats.append(shape)
                else:
                    seen.add(key)
            for shape in repeats:
                cell.shapes(index).erase(shape)
            removed += len(repeats)
        seen = set()
        repeats = []
        for instance in cell.each_inst():
            key = (instance.cell_index, str(instance.cplx_trans), str(instance.cell_inst.a), str(instance.cell_inst.b),
                   instance.cell_inst.na, instance.cell_inst.nb)
            if key in seen:
                repeats.append(instance)
            else:
                seen.add(key)
        for instance in repeats:
            instance.delete()
        removed += len(repeats)
    if not removed:
        return 0
    write(layout, path)

    layout = db.Layout()
    layout.read(path)
    after = {cell.name: cell_content(layout, cell) for cell in layout.each_cell()}
    if after != before:
        raise Failure(f"{path}: the cells differ from those before the repeats were removed")
    return removed


def main(paths):
    if not paths:
        print("FAIL gds clean: no GDS file given")
        return 1
    status = 0
    for path in paths:
        try:
            removed = remove_repeats(path)
        except (Failure, RuntimeError, OSError) as error:
            print(f"FAIL gds clean: {error}")
            status = 1
            continue
        print(f"gds clean: {removed} repeated shapes and instances removed from {path}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
