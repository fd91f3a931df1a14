# Writes the shapes of a routed top that its layout picture shows, as JSON for scripts/picture_render.py.
# openroad -python -no_splash -exit scripts/picture_shapes.py DB.odb OUT.json
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]


shapes = {"die": [microns(block.getDieArea())], "blocks": [], "cells": [], "tree": [], "htree": []}

# PLACEMENT
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        shapes["blocks"].append(microns(inst.getBBox()))
    elif master.isCore() and master.getType() == "CORE" and not master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        shapes["cells"].append(microns(inst.getBBox()))

# CLOCK WIRES
# The H-tree's own nets are named htree_*; the other clock nets are the register trees below its branches
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    kind = "htree" if net.getName().startswith("htree_") else "tree"
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(segment):
            if not segment.shape.isVia():
                shapes[kind].append(microns(segment.shape.getBox()))

with open(sys.argv[2], "w") as output:
    json.dump(shapes, output)
print({kind: len(boxes) for kind, boxes in shapes.items()})
