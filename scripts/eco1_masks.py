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


def instances(cell):
    return sorted((inst.cell.name, str(inst.trans), str(inst.cplx_trans)) for inst in cell.each_inst())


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

    # Cells below the top are the kit's and the macros' own layouts; their placements must match
    if instances(start_top) != instances(changed_top):
        fail("the cell placements differ")
    below = sorted(cell.name for cell in start.each_cell() if cell.cell_index() != start_top.cell_index())
    if below != sorted(cell.name for cell in changed.each_cell() if cell.cell_index() != changed_top.cell_index()):
        fail("the cell lists differ")
    print(f"same {len(instances(start_top))} placements of {len(below)} cells")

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
            regions.append(kdb.Region(top.shapes(index)) if index is not None else kdb.Region())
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
