#!/usr/bin/env python3
import re
import sys
from pathlib import Path

import klayout.db as db

# A die with the flow's core corner and a TopMetal1 strap across the keep-out.
# One Metal1 square, placed through a cell instance, enters the keep-out across
# its north edge by 0.2 um in the bad case and abuts that edge in the other.
CORNER = (370080, 370440)
DIE = 1200000
SQUARE = 1000
INTRUSION = 200

settings = (Path(__file__).resolve().parent.parent.parent / "flow" / "config.mk").read_text()
side = round(float(re.search(r"^export\s+FLOW_KEEPOUT\s*\??=\s*(\S+)", settings, re.M).group(1)) * 1000)
north = CORNER[1] + side

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# rows as the flow cuts them: the lowest start east of the keep-out, the
# leftmost north of it
header = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kolyma_efc ;",
          "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;"]
rows = [f"ROW ROW_0 CoreSite {CORNER[0] + side + 400} {CORNER[1]} N DO 100 BY 1 STEP 480 0 ;",
        f"ROW ROW_93 CoreSite {CORNER[0]} {north + 1540} FS DO 100 BY 1 STEP 480 0 ;"]
(out / "keepout.def").write_text("\n".join(header + rows + ["END DESIGN", ""]))
(out / "keepout_no_rows.def").write_text("\n".join(header + ["END DESIGN", ""]))

for bottom, name in ((north - INTRUSION, "bad_keepout_inside.gds"), (north, "keepout_outside.gds")):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kolyma_efc")
    square = layout.create_cell("keepout_square")
    square.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, SQUARE, SQUARE))
    top.insert(db.CellInstArray(square.cell_index(), db.Trans(CORNER[0] + side // 2, bottom)))
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, DIE, DIE))
    top.shapes(layout.layer(126, 0)).insert(db.Box(CORNER[0] + 100000, 0, CORNER[0] + 110000, DIE))
    layout.write(str(out / name))
