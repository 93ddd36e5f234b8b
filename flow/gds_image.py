# Picture of the filled GDS with the kit's layer colours:
# klayout -zz -r flow/gds_image.py -rd gds=FILE -rd lyp=FILE -rd out=FILE.png

import pya

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 (set by -rd)
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Fill, cell outlines and text clutter the picture at this scale
hidden = ("filler", "nofill", "text", "prBoundary", "Cont", "Activ", "GatPoly", "NWell", "pSD", "nSD")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(word.lower() in node.source.lower() or word.lower() in node.name.lower() for word in hidden):
        node.visible = False
    iterator.next()

view.zoom_fit()
view.save_image(out, 900, 1260)  # noqa: F821
