# Stream the routed DEF to GDS with the cells' own layouts, kept as instances.
# Run as: klayout -zz -r merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR -rd lefs="LEF..."
import glob
import os
import re

import pya


# KLayout ends with status 0 on sys.exit, so a failure is raised as an exception instead
class MergeError(RuntimeError):
    pass


settings = globals()
platform = settings["platform"]
def_file = settings["def"]
out_file = settings["out"]
extra_lefs = settings["lefs"].split()

# Layer map and LEF/DEF settings from the platform's technology, with the LEF paths made absolute
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + extra_lefs
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "dvu_slice":
    raise MergeError(f"merge_gds: expected one top cell dvu_slice in {def_file}")

# Cells drawn from LEF are emptied, so that only their GDS layouts remain.
# The SRAMs have no layout in the kit and stay empty, as black boxes.
cell_name = re.compile(r"_ASAP7_75t_(R|L|SL)$")
library_cells = set()
empty_macros = set()
for cell in layout.each_cell():
    if cell_name.search(cell.name):
        library_cells.add(cell.name)
        cell.clear()
    elif cell.name.startswith("fakeram"):
        empty_macros.add(cell.name)
        cell.clear()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds, gds_options)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in library_cells if layout.cell(name).is_empty())
if missing:
    raise MergeError(f"merge_gds: no layout for {len(missing)} cells, first {missing[:5]}")

layout.write(out_file)
print(f"merge_gds: {len(library_cells)} library cells from GDS, {len(empty_macros)} SRAM cells empty "
      f"({', '.join(sorted(empty_macros))}), written to {out_file}")
