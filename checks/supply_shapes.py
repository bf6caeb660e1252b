import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SHAPES_DB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def microns(rect):
    return "\t".join(f"{value / scale:.4f}" for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not nets:
    sys.exit("no supply nets in the database")

with open(os.environ["SHAPES_OUT"], "w") as out:
    out.write("net\tkind\tlayer\tx0\ty0\tx1\ty1\tcuts\tbottom\ttop\n")
    for net in nets:
        name = net.getName()

        # straps, rings, rails and vias
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    layers = [shape.getTechLayer() for shape in via.getBoxes()]
                    cuts = [layer for layer in layers if layer.getType() == "CUT"]
                    metals = sorted({layer.getName(): layer.getRoutingLevel() for layer in layers
                                     if layer.getType() == "ROUTING"}.items(), key=lambda item: item[1])
                    if not cuts or len(metals) != 2:
                        sys.exit(f"via {via.getName()} of {name} has {len(cuts)} cuts and {len(metals)} metals")
                    out.write(f"{name}\tvia\t{cuts[0].getName()}\t{microns(box)}\t{len(cuts)}\t{metals[0][0]}\t{metals[1][0]}\n")

                    # the enclosures carry current on their own metal
                    x, y = box.getViaXY()
                    for shape in via.getBoxes():
                        if shape.getTechLayer().getType() == "ROUTING":
                            corners = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                            text = "\t".join(f"{value / scale:.4f}" for value in corners)
                            out.write(f"{name}\tenclosure\t{shape.getTechLayer().getName()}\t{text}\t\t\t\n")
                else:
                    out.write(f"{name}\twire\t{box.getTechLayer().getName()}\t{microns(box)}\t\t\t\n")

        # supply pins of cells, macros and pads
        for iterm in net.getITerms():
            if not iterm.getInst().isPlaced():
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    out.write(f"{name}\tpin\t{layer.getName()}\t{microns(rect)}\t\t\t\n")

        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    out.write(f"{name}\tport\t{box.getTechLayer().getName()}\t{microns(box)}\t\t\t\n")
