# Density fill of the streamed GDS, in tiles: klayout -b -r flow/gds_fill.py -rd input=GDS -rd output=GDS

import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()

OUTLINE = (189, 4)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)


def microns(value):
    return int(round(value / dbu))


def shapes_near(layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec_overlapping(index, box)
    # The top cell's own boundary covers the die, so the outline keep-out counts only the cells'
    if layer == OUTLINE:
        shapes.min_depth = 1
    return pya.Region(shapes)


# SRAM outlines: only Metal5 and TopMetal1 are filled over the macros
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())

# Each entry: the filled layer, the shapes (width, height, x offset within the motif) of one
# motif, the motif's pitch, and the keep-outs as (layer, distance). Metal squares of 2.5 um at
# 3.1 um, the filler spacing of 0.6 um, cover 65% of the free area, since the SRAMs, about a quarter
# of the die, take no fill below Metal5.
metal_shapes = [(2.5, 2.5, 0.0)]
specs = []
for layer in (8, 10, 30, 50, 67):
    keep = [((layer, 0), 0.5), ((layer, 2), 0.5), ((layer, 23), 0.0), (TRANS, 1.0), (NO_METAL_FILL, 0.0)]
    specs.append({"name": f"metal {layer}", "layer": (layer, 22), "shapes": metal_shapes,
                  "pitch": (3.1, 3.1), "keep": keep, "over_macros": layer == 67})
specs.append({"name": "TopMetal1", "layer": (126, 22), "shapes": [(5.0, 10.0, 0.0)], "pitch": (8.05, 13.05),
              "keep": [((126, 0), 3.0), ((126, 2), 3.0), ((126, 23), 0.0), (TRANS, 4.9)],
              "over_macros": True})
specs.append({"name": "TopMetal2", "layer": (134, 22), "shapes": [(5.0, 10.0, 0.0)], "pitch": (8.05, 13.05),
              "keep": [((134, 0), 3.0), ((134, 2), 3.0), ((134, 23), 0.0), (TRANS, 4.9)],
              "over_macros": True})
# Activ and GatPoly share one motif outside the cell outlines, GatPoly 1.1 um clear of Activ
# (GFil.d) on both sides
specs.append({"name": "Activ", "layer": (1, 22), "shapes": [(3.4, 3.4, 0.0)], "pitch": (7.0, 5.0),
              "keep": [(OUTLINE, 1.2), ((1, 23), 0.0), (TRANS, 1.0)], "over_macros": False})
specs.append({"name": "GatPoly", "layer": (5, 22), "shapes": [(1.4, 3.4, 4.5)], "pitch": (7.0, 5.0),
              "keep": [(OUTLINE, 1.2), ((5, 23), 0.0), (TRANS, 1.1)], "over_macros": False})

tile = microns(200.0)
halo = microns(6.0)
edge = microns(2.0)
inner = die.enlarged(-edge, -edge)
counts = {spec["name"]: 0 for spec in specs}

for spec in specs:
    target = top.shapes(layout.layer(*spec["layer"]))
    pitch_x, pitch_y = (microns(value) for value in spec["pitch"])
    motif = [pya.Box(microns(offset), 0, microns(offset + width), microns(height))
             for width, height, offset in spec["shapes"]]
    for x in range(inner.left, inner.right, tile):
        for y in range(inner.bottom, inner.top, tile):
            box = pya.Box(x, y, min(x + tile, inner.right), min(y + tile, inner.top))
            around = box.enlarged(halo, halo)
            blocked = pya.Region()
            for layer, distance in spec["keep"]:
                near = shapes_near(layer, around)
                blocked += near.sized(microns(distance)) if distance > 0 else near
            if not spec["over_macros"]:
                blocked += macros & pya.Region(around)

            # Motifs on a grid that is continuous across tiles, whole inside the tile
            candidates = pya.Region()
            first_x = inner.left + (x - inner.left + pitch_x - 1) // pitch_x * pitch_x
            first_y = inner.bottom + (y - inner.bottom + pitch_y - 1) // pitch_y * pitch_y
            for origin_x in range(first_x, box.right, pitch_x):
                for origin_y in range(first_y, box.top, pitch_y):
                    for shape in motif:
                        placed = shape.moved(origin_x, origin_y)
                        if box.contains(placed.p1) and box.contains(placed.p2):
                            candidates.insert(placed)
            fill = candidates.not_interacting(blocked.merged())
            target.insert(fill)
            counts[spec["name"]] += fill.count()
    print(f"fill {spec['name']}: {counts[spec['name']]} shapes")

layout.write(output)  # noqa: F821 (set by -rd)
