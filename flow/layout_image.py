# Picture of a placed database, cells coloured by lane: klayout -zz -r flow/layout_image.py
# -rd boxes=FILE -rd out=FILE.png, where each line of FILE is 'group x1 y1 x2 y2' in um

import pya

colours = {"die": 0x303030, "macro": 0xa0a0a0, "pin": 0xd02020, "shared": 0x2a7a2a}
lane_colours = [0x2050c0, 0xc06010, 0x8030a0, 0x108090]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
numbers = {}
with open(boxes) as handle:
    for line in handle:
        group, *corners = line.split()
        if group not in numbers:
            numbers[group] = len(numbers) + 1
        shapes = top.shapes(layout.layer(numbers[group], 0))
        box = pya.DBox(*map(float, corners))
        if group == "die":
            corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
            shapes.insert(pya.DPath(corners, 4.0))
        else:
            shapes.insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
for group in sorted(numbers, key=lambda name: name != "macro"):
    entry = pya.LayerPropertiesNode()
    entry.source = f"{numbers[group]}/0"
    if group.startswith("lane"):
        colour = lane_colours[int(group[4:]) % len(lane_colours)]
    else:
        colour = colours.get(group, 0x606060)
    entry.fill_color = colour
    entry.frame_color = 0x505050 if group == "macro" else colour
    entry.dither_pattern = 0
    view.insert_layer(view.end_layers(), entry)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 1960)
