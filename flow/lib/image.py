# ===========================================================================
# image.py: small layout picture of a placed or routed level
# ===========================================================================
import os
import pya

options = pya.LoadLayoutOptions()
# LEF paths would otherwise count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Outlines of cells and macros, the grid's top layers and the pins, and
# the signal layers of a routed level
shown = ("OUTLINE", "TopMetal1", "TopMetal2", "Metal5") + tuple(layers.split())
for layer in view.each_layer():
    name = layer.source_name
    layer.visible = any(name.startswith(prefix) for prefix in shown) or "PIN" in name
    if name.startswith("OUTLINE"):
        layer.dither_pattern = 1
        layer.frame_color = 0xc8c8c8
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("inst-color", "#c8c8c8")
view.zoom_fit()
view.save_image(png, int(width), int(height))
