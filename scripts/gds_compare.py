#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files, cell by cell, for a metal-only ECO.

usage: gds_compare.py BASE_GDS ECO_GDS [--allowed LAYER ...]

Prints, for each layer whose shapes differ in any cell, the shapes only in the base and only in the ECO, and
the cells where they lie, and fails if a cell or an instance was added, removed or moved, or if a layer
outside the allowed ones changed. Layers are named as in the kit's layer properties.
"""
import argparse
import os
import re
import sys

import klayout.db as db


# GDS layer numbers of the signal metals and vias, from Metal1 to TopMetal2
ROUTING = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def fail(message):
    print(f"FAIL gds_compare: {message}")
    sys.exit(1)


def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def content(layout):
    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found = set()
            for shape in cell.shapes(index).each():
                found.add(str(shape.polygon if shape.is_box() or shape.is_path() or shape.is_polygon() else shape))
            if found:
                shapes[(info.layer, info.datatype)] = found
        instances = set()
        for instance in cell.each_inst():
            instances.add((layout.cell(instance.cell_index).name, str(instance.trans), instance.size()))
        cells[cell.name] = (shapes, instances)
    return cells


def cell_layers(layout, name):
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--allowed", nargs="*", default=None, help="layer names, such as Metal2 or Via1")
    arguments = parser.parse_args()
    for path in (arguments.base, arguments.eco):
        if not os.path.isfile(path):
            fail(f"no GDS at {path}")

    names = layer_names()
    layouts = []
    readers = []
    for path in (arguments.base, arguments.eco):
        layout = db.Layout()
        layout.read(path)
        readers.append(layout)
        layouts.append(content(layout))
    base, eco = layouts

    failed = False
    for name in sorted(set(base) ^ set(eco)):
        print(f"cell {name} only in the {'base' if name in base else 'ECO'}")
        failed = True

    changed = {}
    for name in sorted(set(base) & set(eco)):
        base_shapes, base_instances = base[name]
        eco_shapes, eco_instances = eco[name]
        # a via cell placed or removed counts on its own layers, any other instance is a base-layer change
        for side, instances, layout in (("base", base_instances - eco_instances, readers[0]),
                                        ("ECO", eco_instances - base_instances, readers[1])):
            for child, trans, size in instances:
                layers = cell_layers(layout, child)
                if layers and all(key[0] in ROUTING for key in layers):
                    for key in layers:
                        entry = changed.setdefault(key, [0, 0, []])
                        entry[0 if side == "base" else 1] += 1
                        if name not in entry[2]:
                            entry[2].append(name)
                else:
                    print(f"cell {name}: instance of {child} at {trans} only in the {side}")
                    failed = True
        for key in set(base_shapes) | set(eco_shapes):
            old = base_shapes.get(key, set())
            new = eco_shapes.get(key, set())
            if old != new:
                entry = changed.setdefault(key, [0, 0, []])
                entry[0] += len(old - new)
                entry[1] += len(new - old)
                if name not in entry[2]:
                    entry[2].append(name)

    masks = set()
    print(f"{'layer':24} {'gds':>7} {'only base':>10} {'only ECO':>10}  cells")
    for key in sorted(changed):
        removed, added, cells = changed[key]
        name = names.get(key, f"{key[0]}/{key[1]}")
        mask = name.split(".")[0]
        masks.add(mask)
        print(f"{name:24} {key[0]:>3}/{key[1]:<3} {removed:>10} {added:>10}  {' '.join(sorted(cells)[:4])}"
              f"{' ...' if len(cells) > 4 else ''}")
    print(f"layers changed: {' '.join(sorted(masks)) if masks else 'none'}")
    if arguments.allowed is not None:
        outside = sorted(masks - set(arguments.allowed))
        if outside:
            print(f"changed outside the allowed layers: {' '.join(outside)}")
            failed = True
    if failed:
        print("GDS COMPARE FAIL")
        sys.exit(1)
    print("GDS COMPARE PASS")


if __name__ == "__main__":
    main()
