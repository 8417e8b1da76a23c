"""Renders the routed layout of sce from its GDS to a PNG (run with klayout -zz)."""

import sys

import pya

# klayout -rd gds=... -rd lyp=... -rd png=...
gds = globals().get("gds")
lyp = globals().get("lyp")
png = globals().get("png")
if not (gds and lyp and png):
    sys.exit("usage: klayout -zz -rd gds=GDS -rd lyp=LYP -rd png=PNG -r flow/layout_picture.py")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# routing layers M2 to M7, drawn solid, so that the wiring shows rather than the cells' own shapes
shown = {20: "#b0b0ff", 30: "#80c080", 40: "#ff8080", 50: "#c080ff", 60: "#ffc040", 70: "#40c0c0"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    color = shown.get(props.source_layer) if props.source_datatype == 0 else None
    props.visible = color is not None
    if color:
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1800)
print(f"wrote {png}")
