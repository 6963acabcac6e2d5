import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["FLOW_BUILD"]
top_name = "kiviuq_rob"

# LEF AND DEF
# The layer map comes from the platform's technology file. The LEF paths are given whole, since the technology
# file's own paths count from the DEF's folder and the vias would otherwise be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeram7_64x256", "fakeregfile_128x64"):
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# Cell abstracts from the LEF are cleared and replaced by the cells' GDS. The SRAM macros have no layout in the
# kit, so they stay as their LEF outlines.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# CHECKS
errors = 0
allowed_empty = re.compile(r"fake(ram|regfile).*")
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(os.path.join(build, "6_final.gds"))
print(f"wrote {top_name} with {result.cells()} cells")
