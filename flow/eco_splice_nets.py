# Wires of the ECO's routed nets, copied into its database

# The scratch database routed only the nets without a wire (eco_hold_nets.py). Their wires are copied entry by entry
# into the ECO's own database, whose other nets keep their wires untouched.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import wire_patches  # noqa: E402

placed_path = os.environ["ECO_PLACED_ODB"]
routed_path = os.environ["ECO_ROUTED_ODB"]
routed_patches = wire_patches(os.environ["ECO_ROUTED_DEF"])
target = os.environ["ECO_SPLICED_ODB"]


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"eco_splice_nets: FAIL, cannot read {path}")
    return database


placed = read(placed_path)
routed = read(routed_path)
block = placed.getChip().getBlock()
routed_block = routed.getChip().getBlock()
tech = placed.getTech()


def copy_wire(source, net):
    """Encode the source wire again in the net of the placed database, with its layers, vias and pins by name."""
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    entries = 0
    patches = list(routed_patches.get(net.getName(), []))
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        entries += 1
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type)
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            x, y = point[0], point[1]
            junctions[decoder.getJunctionId()] = encoder.addPoint(point[0], point[1])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            x, y = point[0], point[1]
            junctions[decoder.getJunctionId()] = encoder.addPoint(point[0], point[1], point[2])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"eco_splice_nets: FAIL, via {decoder.getVia().getName()} of {net.getName()} is not in the "
                         "ECO's database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            if not patches:
                sys.exit(f"eco_splice_nets: FAIL, {net.getName()} has more patches than its DEF")
            layer_name, patch_x, patch_y, *offsets = patches.pop(0)
            if (patch_x, patch_y) != (x, y):
                sys.exit(f"eco_splice_nets: FAIL, a patch of {net.getName()} is at ({patch_x}, {patch_y}) in the DEF "
                         f"and at ({x}, {y}) in the wire")
            encoder.addRect(*offsets)
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"eco_splice_nets: FAIL, {net.getName()} has a non-default rule, which the copy does not carry")
        else:
            sys.exit(f"eco_splice_nets: FAIL, entry {opcode} of {net.getName()} is not read")
    encoder.end()
    if patches:
        sys.exit(f"eco_splice_nets: FAIL, {len(patches)} patches of {net.getName()} in the DEF are not in its wire")
    return entries


# Copy the wire of every net that the scratch design routed, over the net's old wire where it had one
unrouted = {net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1}
copied = []
for source_net in routed_block.getNets():
    if source_net.isSpecial() or source_net.getWire() is None:
        continue
    net = block.findNet(source_net.getName())
    if net is None:
        sys.exit(f"eco_splice_nets: FAIL, routed net {source_net.getName()} is not in the ECO's database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    entries = copy_wire(source_net.getWire(), net)
    copied.append(net.getName())
    print(f"eco_splice_nets: {net.getName()}: {entries} entries, {net.getWire().getLength()} dbu of wire")

missing = unrouted - set(copied)
if missing:
    sys.exit(f"eco_splice_nets: FAIL, {len(missing)} changed nets were not routed: {', '.join(sorted(missing))}")
odb.write_db(placed, target)
print(f"eco_splice_nets: {len(copied)} wires copied into {target}, {len(unrouted)} of them on changed nets")
