# GDS merge

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]

# Layer map and reader settings of the platform's technology
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options

# Read the DEF over the technology and cell LEFs, cells as empty placeholders
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_256x32.lef"]
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} read from {def_file}, {top.child_instances()} instances")

# Fill each placeholder with its cell's layout from the kit's cell libraries
filled = set()
for vt in ("L", "R", "SL"):
    library = db.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
            target.copy_tree(source)
            filled.add(source.name)

# The SRAMs have no layout in the kit and stay black boxes; any other empty
# cell fails the merge
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.name not in filled and cell.is_empty()
    and not cell.name.startswith("fakeram")
)
if empty:
    print(f"gds: no layout for {len(empty)} cells, first {empty[0]}")
    sys.exit(1)

# Count the vias, which the reader makes from the LEFs' rules: none means
# that the LEFs were not found
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.lower().startswith("via")}
vias = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)
print(f"gds: {len(filled)} cell layouts merged, {vias} vias")
if vias == 0:
    print("gds: the top cell has no vias")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
