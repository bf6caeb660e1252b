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

# liberty with a wrong out_clk arc, the transition after clk's rise 12 ps
# late. out_clk is clk inverted, so that transition is a fall.
library = (views / "kolyma_efc_typ.lib").read_text()
clock_pin = re.search(r'^    pin\("out_clk"\) \{\n.*?^    \}\n', library, flags=re.M | re.S)
if not clock_pin:
    sys.exit(f"{views / 'kolyma_efc_typ.lib'}: no pin out_clk")


def later(match):
    values = ",".join(f"{float(value) + 0.012:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


after_rise = r'(timing_type : rising_edge;\s*cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)'
block, found = re.subn(after_rise, later, clock_pin.group(0))
if found != 1:
    sys.exit(f"out_clk: {found} tables after clk's rise, expected 1")
(out / "bad_view_arc_typ.lib").write_text(library.replace(clock_pin.group(0), block))

# liberty with the same transition of out_clk after clk's fall, which no path gives
tables = re.search(r'timing_type : rising_edge;\n(\s*cell_(rise|fall)\([^)]*\) \{[^{}]*\}\n\s*\2_transition\([^)]*\) \{[^{}]*\}\n)',
                   clock_pin.group(0))
if not tables:
    sys.exit("out_clk: no tables after clk's rise")
block, found = re.subn(r"(timing_type : falling_edge;\n)", lambda match: match.group(1) + tables.group(1), clock_pin.group(0))
if found != 1:
    sys.exit(f"out_clk: {found} falling-edge arcs, expected 1")
(out / "bad_view_edge_typ.lib").write_text(library.replace(clock_pin.group(0), block))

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
