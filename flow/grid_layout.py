import bisect
import json
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GRID_DB"])
block = database.getChip().getBlock()
tech = database.getTech()
scale = block.getDbUnitsPerMicron()
metal5 = tech.findLayer("Metal5")
horizontal = metal5.getDirection() == "HORIZONTAL"


def microns(values):
    return [round(value / scale, 4) for value in values]


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# along and across the preferred direction of Metal5
def oriented(box):
    x0, y0, x1, y1 = box
    return (x0, y0, x1, y1) if horizontal else (y0, x0, y1, x1)


def plain(name):
    return name.replace("\\", "")


# macros, grouped into strips by their rows
macros = []
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        macros.append({"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                       "orient": inst.getOrient(), "box": corners(inst.getBBox())})
if not macros:
    sys.exit("no macros in the database")
macros.sort(key=lambda macro: (macro["box"][1], macro["box"][0]))

strips = []
for macro in macros:
    if strips and macro["box"][1] < strips[-1]["box"][3] and macro["box"][3] > strips[-1]["box"][1]:
        strip = strips[-1]
        strip["macros"].append(macro["name"])
        strip["box"] = [min(strip["box"][0], macro["box"][0]), min(strip["box"][1], macro["box"][1]),
                        max(strip["box"][2], macro["box"][2]), max(strip["box"][3], macro["box"][3])]
    else:
        strips.append({"macros": [macro["name"]], "box": list(macro["box"])})

# Metal5 tracks across the macros
grid = block.findTrackGrid(metal5)
if grid is None:
    sys.exit("Metal5 has no tracks")
tracks = sorted(grid.getGridY() if horizontal else grid.getGridX())
if len(tracks) < 2:
    sys.exit("Metal5 has fewer than two tracks")
pitch = tracks[1] - tracks[0]
half_width = metal5.getWidth() / 2.0

# supply shapes on Metal5, vias included
supply = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer() == metal5:
                        supply.append((shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y))
            elif box.getTechLayer() == metal5:
                supply.append(corners(box))

# A track is taken where a wire of minimum width on it would break the spacing
# to a supply shape, over the length that the shape runs beside it.
for macro in macros:
    along0, across0, along1, across1 = oriented(macro["box"])
    inside = [track for track in tracks if across0 <= track <= across1]
    taken = {}
    for shape in supply:
        a0, c0, a1, c1 = oriented(shape)
        if a1 <= along0 or a0 >= along1 or c1 <= across0 - pitch or c0 >= across1 + pitch:
            continue
        run = min(a1, along1) - max(a0, along0)
        spacing = metal5.getSpacing(c1 - c0, run)
        first = bisect.bisect_right(inside, c0 - spacing - half_width)
        last = bisect.bisect_left(inside, c1 + spacing + half_width)
        for track in inside[first:last]:
            taken.setdefault(track, []).append((max(a0 - spacing, along0), min(a1 + spacing, along1)))
    length = 0
    for spans in taken.values():
        spans.sort()
        start, end = spans[0]
        for a, b in spans[1:]:
            if a > end:
                length += end - start
                start, end = a, b
            else:
                end = max(end, b)
        length += end - start
    macro["tracks"] = len(inside)
    macro["track_um"] = len(inside) * (along1 - along0) / scale
    macro["taken_um"] = length / scale
    macro["signal_um"] = 0.0


# signal wires through the strips, and on Metal5 over the macros
def centre_line(shape):
    x0, y0, x1, y1 = corners(shape)
    if x1 - x0 >= y1 - y0:
        half = (y1 - y0) / 2
        return (x0 + half, (y0 + y1) / 2, x1 - half, (y0 + y1) / 2)
    half = (x1 - x0) / 2
    return ((x0 + x1) / 2, y0 + half, (x0 + x1) / 2, y1 - half)


def clipped(line, box):
    x0, y0, x1, y1 = line
    if y0 == y1:
        if not box[1] <= y0 <= box[3]:
            return 0
        return max(0, min(x1, box[2]) - max(x0, box[0]))
    if not box[0] <= x0 <= box[2]:
        return 0
    return max(0, min(y1, box[3]) - max(y0, box[1]))


crossing = {}
metal5_total = 0
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
item = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = 0
    over = 0
    through = set()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            line = centre_line(shape)
            run = abs(line[2] - line[0]) + abs(line[3] - line[1])
            length += run
            for index, strip in enumerate(strips):
                if clipped(line, strip["box"]):
                    through.add(index)
            if shape.getTechLayer() != metal5:
                continue
            metal5_total += run
            for macro in macros:
                inside = clipped(line, macro["box"])
                if inside:
                    macro["signal_um"] += inside / scale
                    over += inside
    if not through:
        continue
    pins = [f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [plain(bterm.getName()) for bterm in net.getBTerms()]
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) / 2 for box in boxes]
    crossing[plain(net.getName())] = {"strips": sorted(through), "over_macros_um": over / scale, "length_um": length / scale,
                                      "hpwl_um": (max(xs) - min(xs) + max(ys) - min(ys)) / scale, "pins": pins}

for strip in strips:
    members = [macro for macro in macros if macro["name"] in strip["macros"]]
    for key in ("tracks", "track_um", "taken_um", "signal_um"):
        strip[key] = sum(macro[key] for macro in members)
    strip["box"] = microns(strip["box"])
for macro in macros:
    macro["box"] = microns(macro["box"])

masters = {}
for inst in block.getInsts():
    masters.setdefault(inst.getMaster().getName(), inst.getMaster().getType())

layout = {
    "database": os.environ["GRID_DB"],
    "die": microns(corners(block.getDieArea())),
    "core": microns(corners(block.getCoreArea())),
    "metal5": {"direction": metal5.getDirection(), "pitch_um": pitch / scale, "width_um": metal5.getWidth() / scale,
               "supply_shapes": len(supply), "signal_um": metal5_total / scale},
    "macros": macros,
    "strips": strips,
    "masters": masters,
    "ports": [plain(bterm.getName()) for bterm in block.getBTerms()],
    "strip_nets": crossing,
}
with open(os.environ["GRID_LAYOUT"], "w") as out:
    json.dump(layout, out, indent=1)
print(f"grid layout: {len(macros)} macros in {len(strips)} rows, {len(supply)} Metal5 supply shapes, "
      f"{len(crossing)} signal nets through the rows")
