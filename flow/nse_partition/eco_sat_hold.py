# Hold untouched wires for the ECO route

import os

import odb

# The router reroutes every net it has guides for, so a fresh session would reroute the whole partition. Each net
# the patch leaves alone is therefore made special for the ECO session, with a copy of its wiring as special wires,
# which the global and detailed routers keep as they are. The ECO session clears the copies after routing.

db = odb.dbDatabase.create()
db = odb.read_db(db, os.environ["ECO_START"])
block = db.getChip().getBlock()

# nets that the patch touched
with open(os.environ["ECO_TOUCHED"]) as names:
    touched = {line.strip() for line in names if line.strip()}

# copy the wiring of every other routed signal net
held = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in touched or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    # The detailed router reads the guides of every net, and rejects those of a special one.
    net.clearGuides()
    net.setSpecial()
    held += 1

print(f"eco-sat: {held} nets held with {shapes} shapes, {len(touched)} nets left to route", flush=True)
odb.write_db(db, os.environ["ECO_HELD"])
