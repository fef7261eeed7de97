# Layout picture

import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]

# Read the DEF over the LEFs, with cell outlines, blockages and net names
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_256x32.lef"]
lefdef.macro_resolution_mode = 1
lefdef.produce_via_geometry = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Layers of the picture
cells = layout.layer(db.LayerInfo(1000, 0, "CELLS"))
blockage = layout.find_layer(db.LayerInfo("PLACEMENT_BLK"))
srams = layout.layer(db.LayerInfo(1001, 0, "SRAM"))
stages = layout.layer(db.LayerInfo(1002, 0, "STAGES"))
trunk = layout.layer(db.LayerInfo(1003, 0, "TRUNK"))

# Boxes of the logic cells, fill and taps aside, of the SRAMs, and of the
# trunk's stages and taps, grown to be seen
taps = ("u_free_stage.u_buf", "u_tables_gate.u_icg")
for instance in top.each_inst():
    name = str(instance.property(1) or "")
    master = instance.cell.name
    if master.startswith("fakeram"):
        top.shapes(srams).insert(instance.bbox())
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")) and not master.lower().startswith("via"):
        top.shapes(cells).insert(instance.bbox())
    elif name.startswith("clock_trunk") or name in taps or (name.startswith("g_lane_gate") and name.endswith("u_icg")):
        top.shapes(stages).insert(instance.bbox().enlarged(1200, 1200))

# Wires of the trunk, by net name
for name in ("M6", "M7"):
    index = layout.find_layer(db.LayerInfo(name))
    for shape in top.shapes(index).each():
        net = str(shape.property(1) or "")
        if net.startswith("clock_trunk") or net == "core_clk":
            top.shapes(trunk).insert(shape)

# Cells in a faint tone, SRAMs and the keep-out in blue, the trunk in red
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, colour, dither, width in (
    (cells, 0xb9c2cc, 0, 0),
    (srams, 0x4a78b5, 0, 1),
    (blockage, 0x4a78b5, 5, 1),
    (trunk, 0xd62728, 0, 3),
    (stages, 0x7f0000, 0, 1),
):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1100, 690)
print(f"picture: wrote {png_file}")
