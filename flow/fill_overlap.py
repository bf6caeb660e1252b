# klayout -zz -r flow/fill_overlap.py -rd gds=FILLED.gds -rd wires=WIRES.txt -rd out=OVERLAP.txt -rd reach=2.5
# Each line of WIRES is "net layer x0 y0 x1 y1 length", in um, one routed
# segment. Each line of OVERLAP is "net layer length above below both beside":
# the length of the net's wire on the layer, the parts of it that fill on the
# next layer up, the next layer down and both covers, and the length of the
# wire's two sides that see fill on its own layer within reach of the edge.
import sys

import pya



# klayout's interpreter ends with status 0 and prints nothing on a
# sys.exit with a message, so a fault prints itself and exits with 1
def fail(message):
    print(message, file=sys.stderr)
    raise SystemExit(1)

FILL = {
    "Metal1": (8, 22),
    "Metal2": (10, 22),
    "Metal3": (30, 22),
    "Metal4": (50, 22),
    "Metal5": (67, 22),
    "TopMetal1": (126, 22),
}
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu
side_reach = float(reach)  # noqa: F821

indices = {}
for name, (layer, datatype) in FILL.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"fill_overlap: no {name} fill ({layer}/{datatype}) in {gds}")  # noqa: F821
    indices[name] = index


def fill_in(name, box):
    region = pya.Region(top.begin_shapes_rec_touching(indices[name], box))
    return region & pya.Region(box)


# length of the strip's long side that fill reaches across
def covered(name, strip, horizontal):
    spans = pya.Region()
    for polygon in fill_in(name, strip).each():
        bounds = polygon.bbox()
        if horizontal:
            spans.insert(pya.Box(bounds.left, strip.bottom, bounds.right, strip.top))
        else:
            spans.insert(pya.Box(strip.left, bounds.bottom, strip.right, bounds.top))
    spans.merge()
    return spans.area() / (strip.height() if horizontal else strip.width()) * dbu


totals = {}
count = 0
with open(wires) as source:  # noqa: F821
    for number, line in enumerate(source, 1):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in STACK[:-1]:
            fail(f"fill_overlap: {wires}:{number} cannot be read: {line.strip()}")  # noqa: F821
        net, name = fields[0], fields[1]
        x0, y0, x1, y1, length = (float(value) for value in fields[2:])
        box = pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
        area = box.area()
        level = STACK.index(name)
        above = fill_in(STACK[level + 1], box)
        below = fill_in(STACK[level - 1], box) if level > 0 else pya.Region()
        fraction_above = above.area() / area if area else 0.0
        fraction_below = below.area() / area if area else 0.0
        fraction_both = (above & below).area() / area if area else 0.0

        # the two strips along the long sides
        grow = round(side_reach / dbu)
        horizontal = box.width() >= box.height()
        if horizontal:
            strips = [pya.Box(box.left, box.top, box.right, box.top + grow),
                      pya.Box(box.left, box.bottom - grow, box.right, box.bottom)]
        else:
            strips = [pya.Box(box.right, box.bottom, box.right + grow, box.top),
                      pya.Box(box.left - grow, box.bottom, box.left, box.top)]
        span = (box.width() if horizontal else box.height()) * dbu
        beside = sum(covered(name, strip, horizontal) for strip in strips)
        beside = beside / span * length if span else 0.0

        entry = totals.setdefault((net, name), [0.0] * 5)
        for at, value in enumerate((length, fraction_above * length, fraction_below * length,
                                    fraction_both * length, beside)):
            entry[at] += value
        count += 1

with open(out, "w") as sink:  # noqa: F821
    for (net, name), values in sorted(totals.items()):
        sink.write(f"{net} {name} " + " ".join(f"{value:.3f}" for value in values) + "\n")
print(f"fill_overlap: {count} segments of {len({net for net, name in totals})} nets measured")
