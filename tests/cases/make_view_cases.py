#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

views, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)


def edit(source, target, pattern, replacement, count):
    text, found = re.subn(pattern, replacement, source.read_text(), flags=re.M)
    if found != count:
        sys.exit(f"{source}: {found} matches of {pattern}, expected {count}")
    target.write_text(text)


# lef with spi_miso renamed
edit(views / "kolyma_efc.lef", out / "bad_view_renamed.lef", r"^(\s*(?:PIN|END)) spi_miso$", r"\1 spi_so", 2)

# liberty with bist_pass as an input
edit(views / "kolyma_efc_typ.lib", out / "bad_view_direction_typ.lib",
     r'(pin\("bist_pass"\) \{\s*direction :) output;', r"\1 input;", 1)

# netlist without the irq port
edit(views / "kolyma_efc.v", out / "bad_view_missing.v", r"^ *irq,\n", "", 1)
edit(out / "bad_view_missing.v", out / "bad_view_missing.v", r"^ output irq;$", " wire irq;", 1)

# spef without the port out_data[15]
edit(views / "kolyma_efc_typ.spef", out / "bad_view_narrow.spef", r"^out_data\[15\] O\n", "", 1)

# sdc of func with a port that does not exist
sdc = out / "bad_view_sdc"
shutil.rmtree(sdc, ignore_errors=True)
shutil.copytree(views / "sdc", sdc)
with open(sdc / "func.sdc", "a") as handle:
    handle.write("set_input_delay -clock clk -max 3.0 [get_ports scan_enable]\n")

# gds of the top labels without sen_x[3]
source = db.Layout()
source.read(str(views / "kolyma_efc.gds"))
layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell("kolyma_efc")
for index in source.layer_indexes():
    target = layout.layer(source.get_info(index))
    for shape in source.top_cell().shapes(index).each(db.Shapes.STexts):
        if shape.text.string != "sen_x[3]":
            top.shapes(target).insert(shape.text)
layout.write(str(out / "bad_view_labels.gds"))
