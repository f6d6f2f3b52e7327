"""A bad input for flow/wire_order.py: a two-pin net split in two.

Reads a routed database, gives the net named on the command line a new
wire of two Metal1 pieces, one across each pin's first shape and apart from
each other, and writes the database and its DEF. No order of the paths
joins that net, so the wire order stage must report it and exit 1. Run as:

    openroad -python -no_splash -exit tests/cases/split_wire.py IN.odb NET OUT.odb OUT.def
"""

import sys

import odb

source, name, target, target_def = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
net = block.findNet(name)
if net is None or len(net.getITerms()) != 2:
    sys.exit(f"split_wire: {name} is not a two-pin net")
metal1 = database.getTech().findLayer("Metal1")
odb.dbWire_destroy(net.getWire())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for iterm in net.getITerms():
    layer, rect = [g for g in iterm.getGeometries() if g[0].getName() == "Metal1"][0]
    y = (rect.yMin() + rect.yMax()) // 2
    y -= y % 5
    encoder.newPath(metal1, "ROUTED")
    encoder.addPoint(rect.xMin() - rect.xMin() % 5, y)
    encoder.addPoint(rect.xMax() - rect.xMax() % 5, y)
encoder.end()
odb.write_db(database, target)
odb.write_def(block, target_def)
print(f"split_wire: wrote {target} and {target_def} with {name} in two pieces")
