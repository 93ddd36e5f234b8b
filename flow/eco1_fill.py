# ECO 1 fill: the changed metals keep the fill that flow/gds_fill.py wrote afresh on the ECO's GDS,
# every other layer takes the release's fill shapes unchanged.
# klayout -b -r flow/eco1_fill.py -rd eco=GDS -rd release=GDS -rd refilled="8 10 30 50 67" -rd output=GDS

import pya

FILL_DATATYPE = 22

eco_layout = pya.Layout()
eco_layout.read(eco)  # noqa: F821 (set by -rd)
release_layout = pya.Layout()
release_layout.read(release)  # noqa: F821
refilled_layers = {int(number) for number in refilled.split()}  # noqa: F821

eco_top = eco_layout.top_cell()
release_top = release_layout.top_cell()
if eco_top.name != release_top.name:
    raise RuntimeError(f"top cells differ: {eco_top.name} and {release_top.name}")

fill_layers = set()
for layout in (eco_layout, release_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE:
            fill_layers.add(info.layer)

for number in sorted(fill_layers):
    eco_index = eco_layout.layer(number, FILL_DATATYPE)
    if number in refilled_layers:
        print(f"fill {number}/{FILL_DATATYPE}: written again, {eco_top.shapes(eco_index).size()} shapes")
        continue
    eco_top.shapes(eco_index).clear()
    release_index = release_layout.find_layer(number, FILL_DATATYPE)
    copied = 0
    if release_index is not None:
        for shape in release_top.shapes(release_index).each():
            eco_top.shapes(eco_index).insert(shape)
            copied += 1
    print(f"fill {number}/{FILL_DATATYPE}: release's {copied} shapes")

eco_layout.write(output)  # noqa: F821
