# klayout -zz -r flow/fill.py -rd input=SEALED.gds -rd output=FILLED.gds -rd keepout=X0,Y0,X1,Y1
# Fill shapes go into the top cell inside the seal ring. Macros, pads and
# their bond pads are left as they are, and the keep-out gets no shape below
# TopMetal1.
import sys
import time

import pya

UM = 1000

# fill layer, shape (width, height) and pitch (x, y) in um, and the space to
# the layers kept apart. The SRAMs draw nothing on Metal5 and above, so those
# layers are filled over them too. TopMetal2 fill keeps the 5 um of TM2.bR
# from the straps, although the deck reads that rule only as a recommendation.
FILLS = {
    "Activ": dict(fill=(1, 22), shape=(3.4, 3.4), pitch=(5.0, 5.0), space=1.1, front=True,
                  avoid=[(1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0), (7, 21), (28, 0)]),
    "GatPoly": dict(fill=(5, 22), shape=(5.0, 1.4), pitch=(6.1, 2.5), space=1.1, front=True,
                    avoid=[(1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (32, 0), (26, 0), (7, 21), (28, 0)]),
    "Metal1": dict(fill=(8, 22), shape=(4.8, 4.8), pitch=(6.2, 6.2), space=1.0, avoid=[(8, 0), (8, 2)]),
    "Metal2": dict(fill=(10, 22), shape=(4.8, 4.8), pitch=(6.2, 6.2), space=1.0, avoid=[(10, 0), (10, 2)]),
    "Metal3": dict(fill=(30, 22), shape=(4.8, 4.8), pitch=(6.2, 6.2), space=1.0, avoid=[(30, 0), (30, 2)]),
    "Metal4": dict(fill=(50, 22), shape=(4.8, 4.8), pitch=(6.2, 6.2), space=1.0, avoid=[(50, 0), (50, 2)]),
    "Metal5": dict(fill=(67, 22), shape=(4.8, 4.8), pitch=(6.2, 6.2), space=1.0, top=True, avoid=[(67, 0), (67, 2)]),
    "TopMetal1": dict(fill=(126, 22), shape=(5.0, 10.0), pitch=(8.05, 13.05), space=3.05, top=True,
                      avoid=[(126, 0), (126, 2), (26, 0)]),
    "TopMetal2": dict(fill=(134, 22), shape=(5.0, 10.0), pitch=(8.05, 13.05), space=5.05, top=True,
                      avoid=[(134, 0), (134, 2), (26, 0)]),
}
EDGE_SEAL = (39, 0)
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
for instance in top.each_inst():
    box = instance.bbox()
    if layout.cell(instance.cell_index).name.startswith("sealring"):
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
    sys.exit("fill: no seal ring (EdgeSeal 39/0) in the top cell")
inside.size(-int(SEAL_MARGIN * UM))

x0, y0, x1, y1 = (float(value) for value in keepout.split(","))  # noqa: F821
keepout_region = pya.Region(pya.Box(int(x0 * UM), int(y0 * UM), int(x1 * UM), int(y1 * UM)))


def shapes_outside_blocks(layers, with_blocks):
    region = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if not with_blocks:
            shapes.unselect_cells(list(kept_indices))
        region.insert(shapes)
    return region


for name, rule in FILLS.items():
    step = time.time()
    avoid = shapes_outside_blocks(rule["avoid"], rule.get("top", False))
    avoid.merge()
    space = int(rule["space"] * UM)
    room = inside - avoid.sized(space)
    if rule.get("top"):
        room -= pads.sized(int(BLOCK_MARGIN * UM))
    else:
        room -= blocks.sized(int(BLOCK_MARGIN * UM))
    if not name.startswith("TopMetal"):
        room -= keepout_region
    if rule.get("front"):
        room -= cells.sized(space)

    width, height = (int(value * UM) for value in rule["shape"])
    pitch_x, pitch_y = (int(value * UM) for value in rule["pitch"])
    fill_cell = layout.create_cell(f"kolyma_fill_{name}")
    margin_x = (pitch_x - width) // 2
    margin_y = (pitch_y - height) // 2
    fill_cell.shapes(layout.layer(*rule["fill"])).insert(pya.Box(margin_x, margin_y, margin_x + width, margin_y + height))
    footprint = pya.Box(0, 0, pitch_x, pitch_y)
    top.fill_region(room, fill_cell.cell_index(), footprint, None)
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
    print(f"fill: {name} {placed} cell arrays in {time.time() - step:.0f} s")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"fill: written {output} in {time.time() - started:.0f} s")  # noqa: F821
