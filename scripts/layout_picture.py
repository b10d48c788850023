# ============================================================================
# layout_picture.py: render a DEF with its LEFs to a small PNG
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png_file = sys.argv[2]
lef_files = sys.argv[3:]

# Layout from LEF and DEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout_view = lay.LayoutView()
layout_view.load_layout(def_file, options, True)
layout_view.max_hier()

# Layers named in PICTURE_HIDE, such as the supply grid's, are left out
hidden = set(filter(None, os.environ.get("PICTURE_HIDE", "").split(",")))
layers = layout_view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source_name.split(".")[0] in hidden or properties.name in hidden:
        properties.visible = False
        layout_view.set_layer_properties(layers, properties)
    layers.next()

# Picture
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.zoom_fit()
width, height = (int(value) for value in os.environ.get("PICTURE_SIZE", "600x600").split("x"))
layout_view.save_image(png_file, width, height)
print(f"wrote {png_file}")
