"""Clock net wires of a routed database, for the fill's clock keep-out."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

count = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                box = shape.getBox()
                out.write(f"{shape.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                count += 1

if count == 0:
    sys.exit(f"clock_wires: no clock wires in {sys.argv[1]}")
print(f"clock_wires: {count} wire shapes of clock nets written to {sys.argv[2]}")
