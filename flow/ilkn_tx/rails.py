# Supply ECO on the routed top: the rails that the M5 straps stop short of get the via stacks that the straps
# above them have.
#
# The core grid keeps 1.08 um from each lane, and the first row above the lanes has its ground rail at that edge,
# 0.53 um under the ground straps' ends. Only the straps in the channels between the lanes reached it, up to 52 um
# away, and the fifth attempt of the reset rebuild dropped 2.21% on VSS in that row above lane 1 against the top's
# 2% share. Each strap's stack at its lowest rail is copied down to the rail below, and the strap is lengthened to
# it. Signal nets within the clearance of a new shape are listed for the chain ECO's routing session, which routes
# them again. A stack that would come near a clock net or another supply is left out, so that the clock tree
# keeps its wires.
#
# openroad -python -no_init -exit flow/ilkn_tx/rails.py INPUT.odb OUTPUT.odb NET_LIST

import sys

import odb

source, target, listing = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()

# a strap reaches down to the rail under its end if the rail lies within this distance
REACH = 1200
STACK_LAYERS = ["M2", "V2", "M3", "V3", "M4", "V4", "M5"]
# clearance to any other net's shape: two minimum spacings on each metal layer, and one cut pitch between cuts
CLEARANCE = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "V2": 54, "V3": 54, "V4": 72}


def overlaps(a, b, gap=0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def via_boxes(via, x, y):
    """layer boxes of a via placed with its origin at x, y"""
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        boxes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def via_master(box):
    return box.getTechVia() or box.getBlockVia()


# supply shapes
supplies = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    rails, straps, stacks, shapes = [], [], {}, []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                boxes = via_boxes(via_master(box), x, y)
                shapes.extend(boxes)
                names = {name for name, _ in boxes}
                if names <= set(STACK_LAYERS):
                    stacks.setdefault((x, y), []).append(box)
                continue
            layer = box.getTechLayer().getName()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            shapes.append((layer, rect))
            if layer == "M2" and box.getWireShapeType() == "FOLLOWPIN":
                rails.append(rect)
            elif layer == "M5" and box.getWireShapeType() == "STRIPE" and rect[3] - rect[1] > rect[2] - rect[0]:
                straps.append((rect, swire))
    supplies[net.getName()] = (net, rails, straps, stacks, shapes)

# candidate stacks
candidates = []
for name, (net, rails, straps, stacks, shapes) in supplies.items():
    for strap, swire in straps:
        x = (strap[0] + strap[2]) // 2
        covered = [rail for rail in rails if rail[0] <= strap[0] and rail[2] >= strap[2]
                   and strap[1] <= rail[1] and rail[3] <= strap[3]]
        if not covered:
            continue
        lowest = min(covered, key=lambda rail: rail[1])
        y_lowest = (lowest[1] + lowest[3]) // 2
        stack = stacks.get((x, y_lowest))
        if not stack:
            continue
        for rail in rails:
            y = (rail[1] + rail[3]) // 2
            if rail[0] <= strap[0] and rail[2] >= strap[2] and strap[1] - REACH <= y < strap[1] \
                    and (x, y) not in stacks:
                candidates.append((name, swire, strap, stack, x, y, y - y_lowest))

# other nets' shapes near the candidates, signal wires and supplies alike
band = None
for _, _, strap, _, x, y, _ in candidates:
    box = (strap[0] - 2000, y - 2000, strap[2] + 2000, strap[1] + 2000)
    band = box if band is None else (min(band[0], box[0]), min(band[1], box[1]),
                                     max(band[2], box[2]), max(band[3], box[3]))
obstacles = {layer: [] for layer in STACK_LAYERS}


def add_obstacle(owner, kind, layer, rect):
    if layer in obstacles and band is not None and overlaps(rect, band):
        obstacles[layer].append((owner, kind, rect))


for name, (net, rails, straps, stacks, shapes) in supplies.items():
    for layer, rect in shapes:
        add_obstacle(name, "supply", layer, rect)
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
point = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    kind = "clock" if net.getSigType() == "CLOCK" else "signal"
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(point):
            shape = point.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bbox = via.getBBox()
                for layer, rect in via_boxes(via, shape.xMin() - bbox.xMin(), shape.yMin() - bbox.yMin()):
                    add_obstacle(net.getName(), kind, layer, rect)
            else:
                add_obstacle(net.getName(), kind, shape.getTechLayer().getName(),
                             (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

# new shapes
added = 0
refused = {}
reroute = set()
for name, swire, strap, stack, x, y, shift in candidates:
    new = []
    for box in stack:
        vx, vy = box.getViaXY()
        new.extend(via_boxes(via_master(box), vx, vy + shift))
    bottom = min(rect[1] for layer, rect in new if layer == "M5")
    extension = (strap[0], bottom, strap[2], strap[1])
    new.append(("M5", extension))
    clash = None
    nets = set()
    for layer, rect in new:
        for owner, kind, other in obstacles[layer]:
            if owner != name and overlaps(rect, other, CLEARANCE[layer]):
                if kind == "signal":
                    nets.add(owner)
                else:
                    clash = (kind, owner)
    if clash:
        refused[clash] = refused.get(clash, 0) + 1
        continue
    odb.dbSBox_create(swire, tech.findLayer("M5"), *extension, "STRIPE")
    for box in stack:
        vx, vy = box.getViaXY()
        odb.dbSBox_create(swire, via_master(box), vx, vy + shift, "STRIPE")
    reroute |= nets
    added += 1

print(f"rails: {len(candidates)} stacks under strap ends, {added} added, {len(candidates) - added} left out, "
      f"{len(reroute)} signal nets to route again")
for (kind, owner), count in sorted(refused.items(), key=lambda item: -item[1]):
    print(f"rails: {count} left out beside {kind} net {owner}")
if candidates and not added:
    sys.exit("rails: every stack was left out")

with open(listing, "w") as stream:
    stream.write("# signal nets beside the supply ECO's new stacks (flow/ilkn_tx/rails.py), one a line\n")
    for name in sorted(reroute):
        stream.write(name + "\n")
odb.write_db(db, target)
