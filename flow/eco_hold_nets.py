# Held nets for the ECO's router

# The detailed router takes up every routed net of a database again (run full4's ECO: 294 violations over the block
# after ten changed nets; slice_tag's first trial: 11,183). Here every net that keeps its wire becomes a special net
# whose shapes are special boxes, so the router sees them as fixed metal and routes only the nets without a wire. Nets
# that the router named in the violations of an earlier round (ECO_RELEASE_FILE) are released to be routed again. The result is written as a scratch DEF: the router crashed writing access points on a database read from
# .odb with special signal nets. eco_splice_nets.py copies the new wires back into the ECO's own database.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import wire_patches  # noqa: E402

source = os.environ["ECO_PLACED_ODB"]
target = os.environ["ECO_HELD_DEF"]
release_path = os.environ["ECO_RELEASE_FILE"]
release = set(open(release_path).read().split()) if os.path.exists(release_path) else set()

database = odb.dbDatabase.create()
if odb.read_db(database, source) is None:
    sys.exit(f"eco_hold_nets: FAIL, cannot read {source}")
block = database.getChip().getBlock()
tech = database.getTech()


# Read the wire patches from the database's DEF
definition = target + ".patches.def"
odb.write_def(block, definition)
patches = {net: [(layer, x + dx1, y + dy1, x + dx2, y + dy2) for layer, x, y, dx1, dy1, dx2, dy2 in items]
           for net, items in wire_patches(definition).items()}
os.remove(definition)
print(f"eco_hold_nets: {sum(len(items) for items in patches.values())} wire patches on {len(patches)} nets")

# Turn every routed net into a special net with the same shapes
held = 0
boxes = 0
routed = []
released = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            routed.append(net.getName())
        continue
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                shapes.append(("via", via, shape.point.x(), shape.point.y()))
            else:
                shapes.append(("box", item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    for layer, x_min, y_min, x_max, y_max in patches.pop(net.getName(), []):
        shapes.append(("box", tech.findLayer(layer), x_min, y_min, x_max, y_max))
    if net.getName() in release:
        if net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None:
            sys.exit(f"eco_hold_nets: FAIL, {net.getName()} is a clock, supply or non-default-rule net")
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for item in shapes:
        if item[0] == "via":
            odb.dbSBox_create(special, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(special, item[1], item[2], item[3], item[4], item[5], "NONE")
    boxes += len(shapes)
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1

print(f"eco_hold_nets: {held} nets held as {boxes} special shapes")
if patches:
    sys.exit(f"eco_hold_nets: FAIL, patches of {len(patches)} nets were not matched to a net, first {next(iter(patches))}")
print(f"eco_hold_nets: {len(routed)} nets left to route: {', '.join(sorted(routed))}")
expected = int(os.environ["ECO_ROUTE_NET_COUNT"])
if len(routed) != expected:
    sys.exit(f"eco_hold_nets: FAIL, {len(routed)} nets have no wire where the ECO changed {expected}")
print(f"eco_hold_nets: {len(released)} nets released to the router: {', '.join(sorted(released))}")
if len(released) != len(release):
    sys.exit(f"eco_hold_nets: FAIL, {len(release) - len(released)} nets of {release_path} are not routed nets")
odb.write_def(block, target)
print(f"eco_hold_nets: wrote {target}")
