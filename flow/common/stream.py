"""GDS of a routed block: the DEF's wiring with the kit's cells as instances."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--empty", default="^$", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cell layouts
cells = db.Layout()
for path in args.cells:
    cells.read(path)

# The technology's LEF paths count from its own folder, so the LEFs are
# given here in full, and every macro is taken from the cells' GDS.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = [cells]
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cells left without a layout
empty = sorted({cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()})
missing = [name for name in empty if not re.match(args.empty, name)]
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
if len(layout.top_cells()) != 1:
    sys.exit(f"stream: {len(layout.top_cells())} top cells")

layout.write(args.out)
print(f"stream: {args.out}, top cell {top.name}, {sum(1 for _ in top.each_inst())} instances, "
      f"without layout: {', '.join(empty) or 'none'}")
