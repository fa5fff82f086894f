# ===========================================================================
# gds.py: final GDS from the routed DEF and kit layouts
# ===========================================================================
import os
import re
import sys
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
# The layer map and LEF paths would otherwise count from the DEF's folder,
# and a DEF read without its LEFs loses the signal vias with a warning only
config.map_file = os.path.abspath(map_file)
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell views from LEF are emptied and replaced by the layouts. A macro's
# layout is read only where the DEF places it, and a cell that two macros
# share is taken once.
used = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        used.add(cell.name)
stream = pya.LoadLayoutOptions()
stream.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds.split():
    layout.read(path, stream)
for path in macro_gds.split():
    macro = pya.Layout()
    macro.read(path)
    if any(cell.name in used for cell in macro.top_cells()):
        layout.read(path, stream)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The SRAM layouts carry empty placeholder cells of their own
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR {cell.name} is not instantiated")
        errors += 1

final.write(gds_file)
print(f"GDS {gds_file}: {sum(1 for _ in final.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
