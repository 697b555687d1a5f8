#!/usr/bin/env python3
"""Draw a streamed GDS as a small PNG in KLayout, with the kit's layer colors."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--width", type=int, default=400)
parser.add_argument("output")
args = parser.parse_args()

view = lay.LayoutView()
try:
    view.load_layout(args.gds, True)
except RuntimeError as error:
    sys.exit(f"ERROR {args.gds}: {error}")
view.load_layer_props(args.layers)

# the signal metals alone, met1 to met4 drawing, without labels or the supply straps of met5
shown = {(68, 20), (69, 20), (70, 20), (71, 20)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("background-color", "#181818")
view.max_hier()

box = view.cellview(0).layout().top_cell().dbbox()
height = round(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.output, args.width, height)
print(f"{args.output}: {args.width} x {height} pixels")
