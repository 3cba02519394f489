import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

# PICTURE OF A PLACED OR ROUTED DEF
# Arguments: [--routed] DEF, PNG, then the LEF of each hardened block drawn
# as a box. With --routed the signal and clock wires of Metal2 to Metal5 are
# drawn too.
arguments = sys.argv[1:]
routed = arguments[:1] == ["--routed"]
if routed:
    arguments = arguments[1:]
def_path, png_path, block_lefs = arguments[0], arguments[1], arguments[2:]
wire_colors = {"Metal2": 0x3070E0, "Metal3": 0x20A040, "Metal4": 0xC03030, "Metal5": 0x9040C0}
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
srams = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefdef.lef_files += [kit + "/sg13g2_sram/lef/" + name + ".lef" for name in srams] + block_lefs
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_regions = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# HARDENED BLOCKS
# The abstract has no outline shape, so each placed block gets a box.
block_layer = layout.layer(kdb.LayerInfo(1000, 0, "BLOCK"))
sizes = {}
for lef in block_lefs:
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
    if master in sizes:
        width, height = sizes[master]
        left, bottom = int(x) / units, int(y) / units
        top.shapes(block_layer).insert(kdb.DBox(left, bottom, left + width, bottom + height))

# LAYERS SHOWN
view.add_missing_layers()
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    source = properties.source
    # Wires and pins only: the top's reserved tracks are Metal4 blockages.
    wire = next((name for name in wire_colors if source.startswith(name + " ") or source.startswith(name + ".PIN")), None)
    # A routed picture leaves out the cell outlines, which would hide the wires.
    properties.visible = ("BLOCK" in source) or ("OUTLINE" in source and not routed) \
        or ("PLACEMENT_BLK" in source) or source.startswith("TopMetal1") or (routed and wire is not None)
    if routed and wire is not None:
        properties.fill_color = wire_colors[wire]
    elif "BLOCK" in source:
        properties.fill_color = 0x808080
    elif "OUTLINE" in source:
        properties.fill_color = 0x2060C0
    elif "PLACEMENT" in source:
        properties.fill_color = 0x40A040
    else:
        properties.fill_color = 0xD0A000
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 9 if "PLACEMENT" in source else 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1200, 1200)
