# ---------------------------------------------------------------------------
# gds.py : final DEF merged with the cell layouts into GDS
# ---------------------------------------------------------------------------
# Run by KLayout (klayout -zz -r gds.py) from the DEF's folder, with DEF, GDS
# and PLATFORM_DIR in the environment, and DESIGN for the derivative.

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
top_name = os.environ.get("DESIGN", "trellis_detector")

# The kit has no layout of the SRAM, which stays an empty cell
black_boxes = re.compile(r"fakeram7_64x256$")

lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/fakeram7_64x256.lef"]
gds_files = []
for vt in ("R", "L", "SL"):
    lef_files.append(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    gds_files.append(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# DEF with the platform's layer map
# ---------------------------------------------------------------------------
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(top_name):
    fail(f"{def_path} holds no cell {top_name}")
top = layout.cell(top_name)

# Cells from the LEF views are emptied, and their layouts come from the
# cell libraries. Via cells keep the shapes that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# ---------------------------------------------------------------------------
# Top cell and what it uses
# ---------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# Vias are lost, with warnings alone, where the LEF views are not found
if not any(cell.name.startswith("VIA") for cell in merged.each_cell()):
    fail("the layout holds no via, so the LEF views were not read")

empty = []
for cell in merged.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[0]}")

orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are not used by {top_name}, first {orphans[0]}")

merged.write(gds_path)

instances = sum(1 for _ in merged.cell(top_name).each_inst())
print(f"gds: {gds_path} cells {merged.cells()} instances {instances}")
print(f"gds: empty by design {sorted(c.name for c in merged.each_cell() if c.is_empty())}")
