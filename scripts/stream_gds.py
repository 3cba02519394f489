#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
for path in [args.def_file, *args.lef, *args.gds]:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: {path} is missing")

# LAYOUT FROM DEF
# The LEF paths are given in full, since the technology file would look for
# them beside the DEF and drop every via it can't find with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: {args.top} is not in {args.def_file}")

# CELL VIEWS
# The abstracts of the cells and macros are emptied and their layouts read
# over them. Vias keep the geometry the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# CHECK
# A few corner and tap cells of the SRAMs are empty in the kit's own layout.
empty_in_kit = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and not empty_in_kit.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")

result.write(args.output)
print(f"stream_gds: {args.output} written with {result.cells()} cells")
