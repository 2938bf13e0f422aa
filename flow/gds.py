"""Streams the final DEF with the kit's cell GDS into one layout: DEF GDS."""
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
source, target = sys.argv[1:3]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [
    f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# Cell layouts from the kit; the SRAMs stay abstract (the kit ships no GDS for them).
cells = db.Layout()
for vt in ("L", "R", "SL"):
    cells.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source_cell = cells.cell(cell.name)
    if source_cell is not None:
        cell.clear()
        cell.copy_tree(source_cell)

layout.write(target)
print(f"gds: {target}, top cell {top.name}")
