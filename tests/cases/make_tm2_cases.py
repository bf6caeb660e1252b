#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

# two TopMetal2 lines 10 um wide and 60 um long, side by side
WIDTH_UM = 10.0
LENGTH_UM = 60.0

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for gap_um, name in ((4.0, "bad_tm2_4um.gds"), (5.0, "tm2_5um.gds")):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    metal = layout.layer(134, 0)
    cell.shapes(metal).insert(db.DBox(0, 0, LENGTH_UM, WIDTH_UM))
    cell.shapes(metal).insert(db.DBox(0, WIDTH_UM + gap_um, LENGTH_UM, 2 * WIDTH_UM + gap_um))
    layout.write(str(out / name))
