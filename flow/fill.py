# klayout -zz -r flow/fill.py -rd input=SEALED.gds -rd output=FILLED.gds -rd keepout=X0,Y0,X1,Y1 -rd net_keepout=WIRES.txt
# Fill shapes go into the top cell inside the seal ring. Macros, pads and
# their bond pads are left as they are, and the keep-out gets no shape below
# TopMetal1.
import sys
import time

import pya

UM = 1000
# drawing grid in nm, which the offgrid table checks
GRID = 5


# klayout's interpreter ends with status 0 and prints nothing on a
# sys.exit with a message, so a fault prints itself and exits with 1
def fail(message):
    print(message, file=sys.stderr)
    raise SystemExit(1)


# Each pattern is a list of (layer, width, height) boxes centred in a
# footprint, the footprint size and the step between footprints, in um. A
# footprint holds half the fill-to-fill space on each side, so footprints of
# later, smaller patterns may abut earlier ones. The first pattern of a layer
# sets its density in open areas, the smaller ones reach between wires.
#
# Activ and GatPoly fill are laid as stacks, GatPoly over Activ with 0.2 um
# all round, because a GatPoly fill edge inside an Activ fill square breaks
# the 0.18 um end cap of GFil.j.
FRONT = dict(
    space=1.1, margin=0.4,
    patterns=[([((1, 22), 3.6, 3.6), ((5, 22), 4.0, 4.0)], (4.8, 4.8), (5.0, 5.0)),
              ([((1, 22), 1.2, 1.2), ((5, 22), 1.6, 1.6)], (2.4, 2.4), (2.4, 2.4))],
    avoid=[(1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (32, 0), (26, 0), (7, 21), (28, 0), (1, 23), (5, 23)],
)

# Metal1 fill keeps 0.5 um from other metal, a little over the 0.42 um of
# MFil.c, and 0.42 um between its own squares (MFil.b). Above it the space
# widens with the layer, to keep the coupling of signal wires to fill down,
# as far as every 800 um window still meets its 25%. Over the SRAM strips,
# where only the gaps between macros take fill below Metal5, Metal3 reached
# 24.4% with 1.0 um and Metal4 25.8% with 1.5 um (run r15b), so both keep
# closer than Metal5 does. The open square and
# pitch set the density where nothing is routed: denser on Metal2, which has
# little metal in the pads, and sparser on Metal5, which is also filled over
# the SRAMs (they draw nothing on Metal5 and above) and would pass the 60% of
# Mn.k otherwise. The gap between open squares must stay under the 1.42 um
# footprint of the smallest square, or that square fills the gaps as well.
SQUARES = [(2.0, 2.42), (1.0, 1.42)]
METALS = {
    "Metal1": dict(layer=8, space=0.5, open=(4.8, 6.2)),
    "Metal2": dict(layer=10, space=0.75, open=(4.8, 5.7)),
    "Metal3": dict(layer=30, space=0.75, open=(4.8, 5.7)),
    "Metal4": dict(layer=50, space=1.0, open=(4.8, 6.2)),
    "Metal5": dict(layer=67, space=2.0, open=(4.0, 5.8), top=True),
}
METAL_MARGIN = 0.21

# TopMetal2 fill keeps the 5 um of TM2.bR from the straps, although the deck
# reads that rule only as a recommendation.
TOP_METALS = {
    "TopMetal1": dict(layer=126, space=3.05),
    "TopMetal2": dict(layer=134, space=5.05),
}
TOP_SHAPE = (5.0, 10.0)
TOP_PITCH = (8.05, 13.05)

EDGE_SEAL = (39, 0)
TILE = 200.0
THREADS = 4
SEAL_MARGIN = 5.0
BLOCK_MARGIN = 2.0

started = time.time()
layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()

# cells that are taken as they are: SRAMs, pads, corners, pad fillers, bond pads
kept = [cell for cell in layout.each_cell() if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner",
                                                                      "sg13g2_Filler", "bondpad"))]
kept_indices = {cell.cell_index() for cell in kept}
blocks = pya.Region()
pads = pya.Region()
cells = pya.Region()
seal_cells = set()
for instance in top.each_inst():
    box = instance.bbox()
    if layout.cell(instance.cell_index).name.startswith("sealring"):
        seal_cells.add(instance.cell_index)
        seal_cells.update(layout.cell(instance.cell_index).called_cells())
        continue
    if instance.cell_index not in kept_indices:
        cells.insert(box)
        continue
    blocks.insert(box)
    if not layout.cell(instance.cell_index).name.startswith("RM_IHPSG13"):
        pads.insert(box)
blocks.merge()
pads.merge()
cells.merge()
print(f"fill: {blocks.count()} kept blocks, {cells.count()} cell outlines")

seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = seal.merged().holes()
if inside.is_empty():
    fail("fill: no seal ring (EdgeSeal 39/0) in the top cell")
inside.size(-int(SEAL_MARGIN * UM))

x0, y0, x1, y1 = (float(value) for value in keepout.split(","))  # noqa: F821
keepout_region = pya.Region(pya.Box(int(x0 * UM), int(y0 * UM), int(x1 * UM), int(y1 * UM)))

# Fill keeps NET_HALO from the wires of the worst paths (fill_keepout.tcl)
# on their own layer, and NEIGHBOUR_HALO on the layers above and below, so
# that those nets couple to no fill beside them within the reach of the
# coupling estimate and to none over or under them. The smaller halo on the
# neighbours keeps every 800 um window of Metal3 at its 25%, which a full
# halo there missed by 1%.
NET_HALO = 2.5
NEIGHBOUR_HALO = 0.5
metal_names = list(METALS)
net_keepout_regions = {name: pya.Region() for name in metal_names}
with open(net_keepout) as stream:  # noqa: F821
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in METALS:
            fail(f"fill: {net_keepout}:{number}: cannot read '{line.strip()}'")  # noqa: F821
        left, bottom, right, top_edge = (int(float(value) * UM) for value in fields[2:6])
        box = pya.Box(left, bottom, right, top_edge)
        index = metal_names.index(fields[1])
        for neighbour in metal_names[max(0, index - 1):index + 2]:
            halo = int((NET_HALO if neighbour == fields[1] else NEIGHBOUR_HALO) * UM)
            net_keepout_regions[neighbour].insert(box.enlarged(halo, halo))
for name, region in net_keepout_regions.items():
    region.merge()
    print(f"fill: {name} keeps {region.area() / UM / UM:.0f} um2 clear around the worst paths")


def sources(layers, with_blocks=True, only_top=False):
    shapes = []
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        if only_top:
            iterator.unselect_all_cells()
            iterator.select_cells([top.cell_index()] + list(seal_cells))
        elif not with_blocks:
            iterator.unselect_cells(list(kept_indices))
        shapes.append(iterator)
    return shapes


class Pieces(pya.TileOutputReceiver):
    def __init__(self):
        self.pieces = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if not obj.is_empty():
            self.pieces.append(obj.dup())


# The room is cut into tiles, which keeps the polygons small for fill_region
# (one polygon spanning the die with all wires as holes takes it many
# minutes). Fill is lost only where a footprint would straddle a tile edge,
# and the smaller squares take most of that back.
def rooms(keep, shapes, clearance):
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0, 0)
    processor.tile_border(clearance / UM + 1, clearance / UM + 1)
    processor.input("keep", keep)
    names = []
    for number, source in enumerate(shapes):
        processor.input(f"avoid{number}", source)
        names.append(f"avoid{number}")
    receiver = Pieces()
    processor.output("room", receiver)
    processor.var("clearance", clearance)
    if names:
        processor.queue(f"_output(room, (keep & _tile) - ({' + '.join(names)}).sized(clearance))")
    else:
        processor.queue("_output(room, keep & _tile)")
    processor.execute("fill room")
    return receiver.pieces


def make_cell(name, boxes, footprint):
    cell = layout.create_cell(name)
    width, height = (int(value * UM) for value in footprint)
    for (layer, datatype), box_width, box_height in boxes:
        w, h = int(box_width * UM), int(box_height * UM)
        left, bottom = (width - w) // 2, (height - h) // 2
        cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(left, bottom, left + w, bottom + h))
    return cell, pya.Box(0, 0, width, height)


def lay(pieces, name, patterns):
    cells = [make_cell(f"kolyma_fill_{name}_{number}", boxes, footprint) + (step,)
             for number, (boxes, footprint, step) in enumerate(patterns)]
    for room in pieces:
        for cell, box, step in cells:
            parts = pya.Region()
            unfilled = pya.Region()
            top.fill_region(room, cell.cell_index(), box, pya.Vector(int(step[0] * UM), 0),
                            pya.Vector(0, int(step[1] * UM)), None, parts, pya.Vector(0, 0), unfilled, pya.Box())
            room = parts + unfilled
            if room.is_empty():
                break
    indices = {cell.cell_index() for cell, box, step in cells}
    return sum(1 for instance in top.each_inst() if instance.cell_index in indices)


# activ and gatpoly stacks
begun = time.time()
clearance = int((FRONT["space"] - FRONT["margin"]) * UM)
keep = inside - blocks.sized(int(BLOCK_MARGIN * UM)) - keepout_region - cells.sized(clearance)
pieces = rooms(keep, sources(FRONT["avoid"], only_top=True), clearance)
placed = lay(pieces, "Front", FRONT["patterns"])
print(f"fill: Activ and GatPoly {placed} cell arrays in {time.time() - begun:.0f} s")

# metal1 to metal5
for name, rule in METALS.items():
    begun = time.time()
    layer = rule["layer"]
    if rule.get("top"):
        keep = inside - pads.sized(int(BLOCK_MARGIN * UM)) - keepout_region
    else:
        keep = inside - blocks.sized(int(BLOCK_MARGIN * UM)) - keepout_region
    keep -= net_keepout_regions[name]
    shapes = sources([(layer, 0), (layer, 2), (layer, 23), (160, 0)], with_blocks=rule.get("top", False))
    pieces = rooms(keep, shapes, int((rule["space"] - METAL_MARGIN) * UM))
    squares = [rule["open"]] + SQUARES
    patterns = [([((layer, 22), size, size)], (size + 2 * METAL_MARGIN,) * 2, (pitch, pitch)) for size, pitch in squares]
    placed = lay(pieces, name, patterns)
    print(f"fill: {name} {placed} cell arrays in {time.time() - begun:.0f} s")

# topmetal1 and topmetal2, over the keep-out too
for name, rule in TOP_METALS.items():
    begun = time.time()
    layer = rule["layer"]
    keep = inside - pads.sized(int(BLOCK_MARGIN * UM))
    pieces = rooms(keep, sources([(layer, 0), (layer, 2), (layer, 23), (26, 0)]), int(rule["space"] * UM))
    placed = lay(pieces, name, [([((layer, 22),) + TOP_SHAPE], TOP_PITCH, TOP_PITCH)])
    print(f"fill: {name} {placed} cell arrays in {time.time() - begun:.0f} s")

# fill_region picks the pattern origin per piece, which can fall off the
# drawing grid where a piece has a slanted edge (the seal ring's corners).
# Such an array moves down and left onto the grid, by less than 5 nm, which
# the fill's margin over its spacing rules covers. Every step is a multiple
# of the grid, which is checked.
snapped = 0
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name.startswith("kolyma_fill_"):
        array = instance.cell_inst
        if array.is_regular_array() and any(value % GRID for value in (array.a.x, array.a.y, array.b.x, array.b.y)):
            fail(f"fill: {layout.cell(instance.cell_index).name} steps off the {GRID} nm grid")
        disp = array.trans.disp
        if disp.x % GRID or disp.y % GRID:
            array.trans = pya.Trans(array.trans.rot, array.trans.is_mirror(),
                                    pya.Vector(disp.x // GRID * GRID, disp.y // GRID * GRID))
            instance.cell_inst = array
            snapped += 1
print(f"fill: {snapped} arrays moved onto the {GRID} nm grid")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"fill: written {output} in {time.time() - started:.0f} s")  # noqa: F821
