"""Cell layouts for the top's GDS in one file: the kit's cells, then the bank.

The bank's GDS holds its own copies of the kit cells. A cell that an earlier
file holds is not read again, since KLayout would add the second copy's
shapes to the first.
"""

import sys

import klayout.db as db

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell

layout = db.Layout()
for path in sys.argv[2:]:
    layout.read(path, options)
layout.write(sys.argv[1])
print(f"merge: {sys.argv[1]}, {layout.cells()} cells from {len(sys.argv) - 2} files")
