# Stream the top's routed DEF to GDS with the cells' layouts and the slice's own GDS.
# Run as: klayout -zz -r merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR -rd lefs="LEF..." -rd slice_gds=GDS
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
slice_gds = settings["slice_gds"]
# KLayout finds relative LEF paths from the DEF's folder, so every path is made absolute
extra_lefs = [os.path.abspath(path) for path in settings["lefs"].split()]
for path in [def_file, slice_gds] + extra_lefs:
    if not os.path.isfile(path):
        raise MergeError(f"merge_gds: no file {path}")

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
if top is None or top.name != "dvu":
    raise MergeError(f"merge_gds: expected one top cell dvu in {def_file}")

# Cells drawn from LEF are emptied, so that only their GDS layouts remain. The table SRAMs
# have no layout in the kit and stay empty, as black boxes.
cell_name = re.compile(r"_ASAP7_75t_(R|L|SL)$")
library_cells = set()
empty_macros = set()
slice_abstract = None
for cell in layout.each_cell():
    if cell_name.search(cell.name):
        library_cells.add(cell.name)
        cell.clear()
    elif cell.name.startswith("fakeram"):
        empty_macros.add(cell.name)
        cell.clear()
    elif cell.name == "dvu_slice":
        slice_abstract = cell
if slice_abstract is None:
    raise MergeError(f"merge_gds: no dvu_slice cell in {def_file}")
if slice_abstract.bbox().empty():
    raise MergeError("merge_gds: the dvu_slice abstract has no outline, so its LEF was not read")
abstract_boxes = sorted(str(instance.child_inst().bbox().transformed(pya.ICplxTrans(layout.dbu)))
                        for instance in slice_abstract.each_parent_inst())
slice_copies = len(abstract_boxes)

# The slice's GDS comes in under its own name, and its library cells join the emptied ones
# of the same name, which the kit's GDS fills below. Its copies then move to that cell.
slice_abstract.name = "dvu_slice_abstract"
slice_options = pya.LoadLayoutOptions()
slice_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(slice_gds, slice_options)
slice_cell = layout.cell("dvu_slice")
if slice_cell is None or slice_cell.is_empty():
    raise MergeError(f"merge_gds: no dvu_slice layout in {slice_gds}")
for instance in list(slice_abstract.each_parent_inst()):
    child = instance.child_inst()
    child.cell_index = slice_cell.cell_index()
layout.delete_cell(slice_abstract.cell_index())

# Each copy of the slice's layout must cover the outline that the DEF placed
slice_boxes = sorted(str(instance.bbox().transformed(pya.ICplxTrans(layout.dbu)))
                     for instance in top.each_inst() if instance.cell.name == "dvu_slice")
if slice_boxes != abstract_boxes:
    raise MergeError(f"merge_gds: the slice's layout lands at {slice_boxes}, the DEF places {abstract_boxes}")
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        empty_macros.add(cell.name)
    elif cell_name.search(cell.name):
        library_cells.add(cell.name)

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds, gds_options)

# Library cells that neither level uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in library_cells if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    raise MergeError(f"merge_gds: no layout for {len(missing)} cells, first {missing[:5]}")
placed = sum(1 for instance in top.each_inst() if instance.cell.name == "dvu_slice")
if placed != slice_copies or placed != 4:
    raise MergeError(f"merge_gds: {placed} copies of dvu_slice placed, the DEF has {slice_copies}")

layout.write(out_file)
print(f"merge_gds: {len(library_cells)} library cells from GDS, dvu_slice from {slice_gds} placed {placed} times, "
      f"{len(empty_macros)} SRAM cells empty ({', '.join(sorted(empty_macros))}), written to {out_file}")
