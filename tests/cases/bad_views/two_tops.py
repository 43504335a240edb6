# GDS of bad_block with a second top cell

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
outline = layout.layer(235, 0)
for name in ("bad_block", "stray"):
    layout.create_cell(name).shapes(outline).insert(db.Box(0, 0, 4320, 2160))
layout.write(sys.argv[1])
print(f"two_tops: wrote {sys.argv[1]}")
