# ----------------------------------------------------------------------
# merge_gds.py  Final DEF streamed to GDS with the cells' layouts
# ----------------------------------------------------------------------

import fnmatch
import os
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Layer map and reader options
# The technology file names its LEF relative to the DEF's folder, which
# loses every via when the DEF lies elsewhere, so all LEF paths are
# given here in full.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
for path in options.lefdef_config.lef_files + [def_file]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Layout
layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    fail(f"no cell {top} in {def_file}")
for path in gds_files.split():
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout.read(path)

# Only the design's own tree, so that unused library cells stay out
merged = pya.Layout()
merged.dbu = layout.dbu
top_cell = merged.create_cell(top)
top_cell.copy_tree(layout.cell(top))

# Cells without a layout
allowed = empty_cells.split()
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

merged.write(output)
print(f"merge_gds: wrote {output} with {merged.cells()} cells")
