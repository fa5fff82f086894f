# ===========================================================================
# plan_image.py: labelled floorplan picture of the routed top
# ===========================================================================
import os
import pya

options = pya.LoadLayoutOptions()
# LEF paths would otherwise count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.instance_property_name = "INSTANCE"

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
units = layout.dbu

# ---------------------------------------------------------------------------
# Macro outlines
# ---------------------------------------------------------------------------
tile_layer = layout.layer(pya.LayerInfo(1000, 0, "tiles"))
sram_layer = layout.layer(pya.LayerInfo(1001, 0, "srams"))
column_layer = layout.layer(pya.LayerInfo(1002, 0, "column"))
label_layer = layout.layer(pya.LayerInfo(1003, 0, "labels"))
die = top.bbox()
text_size = int(die.height() / 34)

# The abstracts are read without pins and obstructions, so each outline is
# taken from its LEF size at the placed origin
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

tiles = []
srams = []
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property("INSTANCE")
    if master not in sizes:
        continue
    width_um, height_um = sizes[master]
    box = pya.Box(0, 0, int(round(width_um / units)), int(round(height_um / units))).transformed(instance.trans)
    if master == "trk_tile":
        tiles.append((name, box))
        top.shapes(tile_layer).insert(box)
    elif master.startswith("RM_IHPSG13_"):
        srams.append((name, box))
        top.shapes(sram_layer).insert(box)
if len(tiles) != 4 or len(srams) != 6:
    raise RuntimeError(f"found {len(tiles)} tiles and {len(srams)} SRAMs, expected 4 and 6")

# The center column spans the core between the tiles of the west and east
# sides
west_edge = max(box.right for name, box in tiles if box.center().x < die.center().x)
east_edge = min(box.left for name, box in tiles if box.center().x > die.center().x)
column = pya.Box(west_edge, die.bottom, east_edge, die.top)
top.shapes(column_layer).insert(column)


def label(text, x, y):
    shape = pya.Text(text, pya.Trans(pya.Trans.R0, int(x), int(y)))
    shape.size = text_size
    shape.halign = pya.HAlign.HAlignCenter
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(shape)


for name, box in tiles:
    label(name, box.center().x, box.center().y)
for name, box in srams:
    short = name.replace(".u_macro", "").replace("u_loop_state.", "").replace("u_meas_queue.", "")
    label(short, box.center().x, box.center().y)
label("center column", column.center().x, column.center().y)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# Standard cells show as a grey density, the tiles and SRAMs as filled
# outlines, and the center column as a frame
styles = {
    1000: (0xb8d4f0, 0x1f4e8c, 0, 2),
    1001: (0xf4c28a, 0x9c5a10, 0, 2),
    1002: (0xffffff, 0x2a7a2a, 1, 3),
    1003: (0x000000, 0x000000, 0, 1),
}
view.add_missing_layers()
for layer in view.each_layer():
    style = styles.get(layer.source_layer)
    if style:
        layer.fill_color, layer.frame_color, layer.dither_pattern, layer.width = style
        layer.visible = True
    else:
        layer.visible = layer.source_name.startswith("OUTLINE")
        layer.fill_color = 0xd8d8d8
        layer.frame_color = 0xd8d8d8
        layer.dither_pattern = 0

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(text_size * units))
view.set_config("min-inst-label-size", "100000")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
