# ==========================================================================
# stream_gds.py : routed DEF merged with the cell layouts into GDS
# ==========================================================================
#
# Run in KLayout's batch mode with -rd def_file, lefs, cells, tech, top,
# allow_empty and out.  Cells stay instances of the library's own layouts.

import re
import sys

import pya

lef_files = [path for path in lefs.split() if path]
cell_files = [path for path in cells.split() if path]
empty_allowed = re.compile(allow_empty) if allow_empty else None

# --------------------------------------------------------------------------
# DEF with the platform's layer map
# --------------------------------------------------------------------------
# The technology's LEF paths count from the DEF's folder, so absolute ones
# are given instead.  Without them the signal vias are lost with a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in the DEF")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------
# The DEF reader makes each library cell from its LEF outline; those are
# emptied so that the GDS views fill them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_files:
    layout.read(path)

missing = []
for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if empty_allowed is None or not empty_allowed.fullmatch(cell.name):
            missing.append(cell.name)
missing = sorted(set(missing))
if missing:
    sys.exit(f"stream_gds: no layout for {', '.join(missing[:10])}")

# --------------------------------------------------------------------------
# Only the design's cells are written
# --------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# No dates in the records, so that the same layout always gives the same
# file, whose checksum keys the DRC window draws
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(out, save)
print(f"stream_gds: wrote {out} with {len(list(result.each_cell()))} cells")
