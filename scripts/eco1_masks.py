#!/usr/bin/env python3
"""Layers of two GDS files compared shape by shape: which masks an ECO changed."""

import argparse
import sys

import klayout.db as kdb

# GDS layer numbers of the kit's layer map, by mask name
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD",
    19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 46: "Passiv", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def fail(message):
    print(f"FAIL  eco1_masks: {message}")
    sys.exit(1)


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    return layout


def via_cells(layout, top, allowed):
    """Cells below the top with no cells of their own and shapes on the allowed layers only: the
    router's vias, which the stream puts in as cells of their own"""
    vias = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.child_cells() > 0:
            continue
        layers = [layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if layers and all(number in allowed for number in layers):
            vias.add(cell.cell_index())
    return vias


def instances(cell, vias):
    return sorted((inst.cell.name, str(inst.trans), str(inst.cplx_trans)) for inst in cell.each_inst()
                  if inst.cell_index not in vias)


def region(layout, top, index, vias):
    """A layer's shapes in the top and in the via cells placed there"""
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()] + sorted(vias))
    return kdb.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--allowed", default="", help="layer numbers that may change, as '8 10 19'")
    args = parser.parse_args()
    allowed = {int(number) for number in args.allowed.split()}

    start = read(args.start)
    changed = read(args.changed)
    start_top = start.top_cell()
    changed_top = changed.top_cell()
    if start_top.name != changed_top.name:
        fail(f"top cells differ: {start_top.name} and {changed_top.name}")

    # Cells below the top are the kit's and the macros' own layouts, and the vias; the placements
    # of all but the vias must match, and the vias are compared as shapes with the wires
    start_vias = via_cells(start, start_top, allowed)
    changed_vias = via_cells(changed, changed_top, allowed)
    if instances(start_top, start_vias) != instances(changed_top, changed_vias):
        fail("the cell placements differ")
    below = sorted(cell.name for cell in start.each_cell()
                   if cell.cell_index() != start_top.cell_index() and cell.cell_index() not in start_vias)
    if below != sorted(cell.name for cell in changed.each_cell()
                       if cell.cell_index() != changed_top.cell_index() and cell.cell_index() not in changed_vias):
        fail("the cell lists differ")
    print(f"same {len(instances(start_top, start_vias))} placements of {len(below)} cells; "
          f"via cells {len(start_vias)} and {len(changed_vias)}, compared as shapes")

    pairs = set()
    for layout in (start, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    bad = []
    masks = set()
    for number, datatype in sorted(pairs):
        regions = []
        for layout, top in ((start, start_top), (changed, changed_top)):
            index = layout.find_layer(number, datatype)
            vias = start_vias if layout is start else changed_vias
            regions.append(region(layout, top, index, vias) if index is not None else kdb.Region())
        difference = regions[0] ^ regions[1]
        name = NAMES.get(number, str(number))
        if difference.is_empty():
            continue
        state = "allowed" if number in allowed else "NOT ALLOWED"
        print(f"changed {name:10s} {number:3d}/{datatype:<3d} {regions[0].count():9d} -> "
              f"{regions[1].count():9d} shapes, {difference.area() * start.dbu ** 2:12.2f} um2 differ  {state}")
        masks.add(name)
        if number not in allowed:
            bad.append(f"{name} {number}/{datatype}")
    print(f"masks changed: {', '.join(sorted(masks)) or 'none'}")
    if bad:
        fail(f"layers changed outside the allowed list: {', '.join(bad)}")
    print("ok  eco1_masks: only the allowed layers differ")


if __name__ == "__main__":
    main()
