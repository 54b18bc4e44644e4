import sys

import klayout.db as db
import klayout.lay as lay

lefs, def_file, image = sys.argv[1].split(), sys.argv[2], sys.argv[3]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# rails and the upper grid hidden, so that the cells stay visible
for layer in view.each_layer():
    if any(f"M{level}" in layer.source for level in (1, 2, 6, 7, 8, 9)) or any(f"V{level}" in layer.source for level in (1, 5, 6, 7, 8)):
        layer.visible = False
view.zoom_fit()
view.save_image(image, 1600, 1230)
