# ============================================================================
# gds_merge.py : final DEF streamed with the kit's cell layouts
# ============================================================================

import re
import sys

import pya


def fail(message):
    print("gds_merge: " + message)
    sys.exit(1)


technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's own folder, which
# loses every via when the DEF lies elsewhere, so the LEFs are given here.
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
if layout.cell(top) is None:
    fail("the DEF has no cell " + top)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF gives each master its LEF pins alone, and reading the kit's GDS
# into the same layout adds the drawn cell by name. A master that no GDS
# holds is allowed for the SRAM views alone, and is emptied, because its
# LEF puts the supply bars 24 nm from the signal pins, which the deck
# reads as an M4 spacing error.
drawn = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path)

allowed_empty = re.compile(empty)
design_cells = set()
for index in layout.cell(top).called_cells():
    design_cells.add(layout.cell(index).name)

missing = []
kept_empty = []
for name in sorted(design_cells):
    if name in drawn or name.startswith("VIA") or "_VIA" in name:
        continue
    if allowed_empty.fullmatch(name):
        layout.cell(name).clear()
        kept_empty.append(name)
    else:
        missing.append(name)

if missing:
    fail("no layout for " + ", ".join(missing))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Kit cells that the design does not use stand as extra top cells.
design = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_file)
print("gds_merge: wrote %s with top cell %s and %d cells, empty macros %s"
      % (gds_file, top, layout.cells(), ", ".join(sorted(kept_empty)) or "none"))
