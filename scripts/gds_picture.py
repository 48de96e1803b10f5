"""Picture of a GDS, metal layers only, for the run records."""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: gds_picture.py LAYOUT.gds OUT.png")
gds_path, png_path = sys.argv[1:]

# Draw the routing layers in colours that tell them apart at die scale
LAYERS = [(19, "#7f7f7f"), (20, "#1f77b4"), (30, "#2ca02c"), (40, "#d62728"),
          (50, "#9467bd"), (60, "#ff7f0e"), (70, "#17becf")]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
for layer, colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 660)
print(f"gds_picture: wrote {png_path}")
