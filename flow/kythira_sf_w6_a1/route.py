import os
import sys

import odb
from openroad import Design, Tech

# SESSION
# A scratch session on the patched layout. Every net that the patch leaves
# alone is held as special wiring, so the router cannot move it. A net that
# gains pins keeps its A0 wiring as fixed shapes of its own and is routed
# only from its new pins to the nearest of its old ones. A net that loses
# pins is routed again from scratch on M2 to M5, and one left with a
# driver alone loses its wiring.
lefs = sys.argv[1].split()
patched = sys.argv[2]
touched_file = sys.argv[3]
routed = sys.argv[4]
threads = int(os.environ.get("FLOW_THREADS", "4"))

# Old pins that an earlier attempt joined at and the router could not reach
# without a short are not taken again.
# A held net that blocked a new wire is routed again in the next attempt.
avoid = set()
released = set()
if len(sys.argv) > 5 and os.path.exists(sys.argv[5]):
    for line in open(sys.argv[5]):
        words = line.split()
        if words and words[0] == "anchor":
            avoid.add((words[1], words[2]))
        elif words and words[0] == "release":
            released.add(words[1])

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched)
block = design.getBlock()

gained = {}
lost = set(released)
new = set()
for line in open(touched_file):
    words = line.split()
    if words[0] == "gain":
        gained[words[1]] = [tuple(pin.rsplit("/", 1)) for pin in words[2:]]
    elif words[0] == "lose":
        lost.add(words[1])
    elif words[0] == "new":
        new.add(words[1])


# Each shape is read out as it is decoded, since the decoder reuses one
# shape object for the whole wire.
def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            box = item.getBox()
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if item.isVia():
                shapes.append(("via", item.getTechVia() or item.getVia(), corners))
            else:
                shapes.append(("wire", item.getTechLayer(), corners))
    return shapes


def as_special(net, owner):
    wire = net.getWire()
    if wire is None:
        return 0
    special = odb.dbSWire_create(owner, "FIXED")
    count = 0
    for kind, master, (x0, y0, x1, y1) in wire_shapes(wire):
        if kind == "via":
            odb.dbSBox_create(special, master, (x0 + x1) // 2, (y0 + y1) // 2, "NONE")
        else:
            odb.dbSBox_create(special, master, x0, y0, x1, y1, "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    return count


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# HELD NETS
held = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in gained or name in lost or name in new:
        continue
    if as_special(net, net):
        held += 1
    net.setSpecial()
print(f"route: {held} nets held")

with open(routed + ".released", "w") as stream:
    for name in sorted(released):
        stream.write(f"release {name}\n")
anchors = open(routed + ".anchors", "w")

# NETS THAT GAIN PINS
# The A0 wiring is held on a scratch net of its own, since the router does
# not route a net that has special wiring, and the router joins the new pins
# to the old pin nearest to them.
for name, added in gained.items():
    net = block.findNet(name)
    keeper = odb.dbNet_create(block, name + "_a0")
    as_special(net, keeper)
    keeper.setSpecial()
    new_terms = []
    old_terms = []
    for iterm in net.getITerms():
        key = (iterm.getInst().getName(), iterm.getMTerm().getName())
        (new_terms if key in added else old_terms).append(iterm)
    if len(new_terms) != len(added) or not old_terms:
        sys.exit(f"route: {name} lacks its new or old pins")
    points = [center(iterm) for iterm in new_terms]
    middle = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))
    choices = [iterm for iterm in old_terms
               if (name, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}") not in avoid]
    if not choices:
        sys.exit(f"route: no old pin of {name} is left to join at")
    anchor = min(choices, key=lambda iterm: abs(center(iterm)[0] - middle[0]) + abs(center(iterm)[1] - middle[1]))
    anchors.write(f"{name} {anchor.getInst().getName()}/{anchor.getMTerm().getName()}\n")
    for iterm in old_terms:
        if iterm != anchor:
            iterm.disconnect()
    for bterm in list(net.getBTerms()):
        bterm.disconnect()
    print(f"route: {name} joins {len(new_terms)} pins at {anchor.getInst().getName()}/{anchor.getMTerm().getName()}")

anchors.close()

# NETS THAT LOSE PINS
for name in sorted(lost):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

# ROUTING
design.evalTclString("set_routing_layers -signal M2-M5")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"detailed_route -verbose 1 -output_drc {routed}.drc.rpt")
design.evalTclString(f"write_def {routed}")
