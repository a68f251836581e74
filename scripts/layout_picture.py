"""Draws a small PNG of a GDS with the kit's layer colours, for the README and run records."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="layer properties file (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=480)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

# Fill and the full metal stack hide the floorplan at this size. Metal2 shows the
# SRAM arrays and the routed logic, and TopMetal1 the vertical straps.
shown = ("Metal2", "TopMetal1")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(props.name.startswith(name) for name in shown) if props.name else False
    layer.next()

bbox = view.active_cellview().layout().top_cell().dbbox()
height = int(args.width * bbox.height() / bbox.width())
view.save_image(args.out, args.width, height)
