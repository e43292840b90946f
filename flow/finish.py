# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
macros = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"]
vts = ["R", "L", "SL"]

# Take the LEF/DEF layer map from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vts] + \
    [os.path.join(lef_dir, macro + ".lef") for macro in macros]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# Read the routed design
print("Reading", def_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Replace the cell abstracts by the platform's cell layouts
# The macros keep an empty cell: the platform ships no GDS for the fakerams.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
used = set(layout.cell(index).name for index in top.called_cells())
for vt in vts:
    cell_gds = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt)
    print("Merging", cell_gds)
    layout.read(cell_gds, merge)
for macro in macros:
    if layout.cell(macro) is not None:
        layout.cell(macro).clear()

# Check that every placed cell has a layout
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name not in macros and (cell is None or cell.is_empty()):
        missing.append(name)
if missing:
    print("Cells without a layout:", " ".join(missing))
    sys.exit(1)

# Drop the cells that the design does not use and write the stream
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
print("Wrote %s: %d cells, macros %s left empty" % (gds_file, len(used), ", ".join(macros)))
