# Die and a clip that straddles two DRC windows, for the window count's bad case

import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
(folder / "run" / "drc").mkdir(parents=True, exist_ok=True)

# Die of 2 by 2 windows
die = db.Layout()
die.dbu = 0.001
top = die.create_cell("bad_block")
top.shapes(die.layer(1, 0)).insert(db.DBox(0, 0, 20, 20))
die.write(str(folder / "die.gds"))

# Clip with as many shapes in the first window as in the second
clip = db.Layout()
clip.dbu = 0.001
cell = clip.create_cell("bad_block")
for step in range(20):
    cell.shapes(clip.layer(2, 0)).insert(db.DBox(1 + 0.4 * step, 5, 1.2 + 0.4 * step, 6))
    cell.shapes(clip.layer(2, 0)).insert(db.DBox(11 + 0.4 * step, 5, 11.2 + 0.4 * step, 6))
clip.write(str(folder / "run" / "drc" / "window0.gds"))
print(f"straddle: wrote {folder}")
