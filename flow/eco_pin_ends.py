# ----------------------------------------------------------------------
# eco_pin_ends.py    Nets whose kept wires end on a pin at a gcell line
# ----------------------------------------------------------------------
#
# Run by OpenROAD's Python (openroad -python) on the repaired ECO database:
#   openroad -python flow/eco_pin_ends.py ECO_PLACED_ODB REPORT
#
# The detailed router starts each worker on a box of whole gcells. In an
# incremental route it takes in the kept wires of a net, cut at the box,
# and a pin of the net whose shape holds a wire end inside the box becomes
# a terminal of that worker; if none of the pin's access points lies in
# the box, the router stops with DRT-1231. The main route leaves wire ends
# on gcell lines, where its own workers met. In runs F6 and F7 the pins on
# which the ECO route stopped each held such an end, of their own net, on
# their own layer, on a gcell line that bounds a worker of the router's
# first pass. The nets listed here lose their wires in flow/eco_route.tcl
# and are routed again along their guides.
#
# The report has one line per wire end found: net, pin, master, layer,
# x, y (database units) and the gcell line (x or y, with its index),
# then a closing line with the counts. Any error exits non-zero.

import collections
import os
import sys

import odb


def fail(message):
    print("eco_pin_ends: " + message, file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: eco_pin_ends.py ECO_PLACED_ODB REPORT")
odb_path, report_path = sys.argv[1], sys.argv[2]

if not os.path.isfile(odb_path):
    fail("no database " + odb_path)
db = odb.dbDatabase.create()
if odb.read_db(db, odb_path) is None or db.getChip() is None:
    fail("cannot read " + odb_path)
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    fail("the database has no gcell grid")
grid_x = {x: i for i, x in enumerate(grid.getGridX())}
grid_y = {y: i for i, y in enumerate(grid.getGridY())}
if len(grid_x) < 2 or len(grid_y) < 2:
    fail("the gcell grid is empty")

pin_cache = {}


def master_pin_boxes(master, mterm):
    """Boxes of a master pin on routing layers, in the master's frame."""
    key = (master.getName(), mterm.getName())
    if key not in pin_cache:
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pin_cache[key] = boxes
    return pin_cache[key]


def pin_boxes(iterm):
    """Boxes of an instance pin on routing layers, in the block's frame."""
    inst = iterm.getInst()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    bbox = inst.getBBox()
    x0, y0 = bbox.xMin(), bbox.yMin()
    orient = inst.getOrient()
    boxes = []
    for layer, xl, yl, xh, yh in master_pin_boxes(master, iterm.getMTerm()):
        if orient == "R0":
            box = (xl, yl, xh, yh)
        elif orient == "MX":
            box = (xl, height - yh, xh, height - yl)
        elif orient == "MY":
            box = (width - xh, yl, width - xl, yh)
        elif orient == "R180":
            box = (width - xh, height - yh, width - xl, height - yl)
        else:
            fail("orientation %s of %s is not handled" % (orient, inst.getName()))
        boxes.append((layer, box[0] + x0, box[1] + y0, box[2] + x0, box[3] + y0))
    # The mapped boxes must lie inside the pin's own bounding box
    pin_bbox = iterm.getBBox()
    for _, xl, yl, xh, yh in boxes:
        if xl < pin_bbox.xMin() or yl < pin_bbox.yMin() or xh > pin_bbox.xMax() or yh > pin_bbox.yMax():
            fail("pin box of %s/%s outside its bounding box" % (inst.getName(), iterm.getMTerm().getName()))
    return boxes


def grid_ends(wire):
    """(layer, point) of each end of a wire segment that lies on a gcell line."""
    ends = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = (path.point.x(), path.point.y())
        while paths.getNextShape(shape):
            current = (shape.point.x(), shape.point.y())
            if not shape.shape.isVia():
                for point in (previous, current):
                    if point[0] in grid_x or point[1] in grid_y:
                        ends.append((shape.layer.getName(), point))
            previous = current
    return ends


hits = []
nets_with_wires = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets_with_wires += 1
    ends = grid_ends(wire)
    if not ends:
        continue
    for iterm in net.getITerms():
        boxes = pin_boxes(iterm)
        for layer, (x, y) in ends:
            for box_layer, xl, yl, xh, yh in boxes:
                if box_layer == layer and xl <= x <= xh and yl <= y <= yh:
                    line = "x%d" % grid_x[x] if x in grid_x else "y%d" % grid_y[y]
                    pin = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
                    hits.append((net.getName(), pin, iterm.getInst().getMaster().getName(), layer, x, y, line))
                    break

if nets_with_wires == 0:
    fail("no signal net has wires")
nets = sorted(set(hit[0] for hit in hits))
with open(report_path, "w") as report:
    for hit in hits:
        report.write("%s %s %s %s %d %d %s\n" % hit)
    report.write("# nets with wires %d, wire ends on pins at gcell lines %d, nets %d\n"
                 % (nets_with_wires, len(hits), len(nets)))
by_pin = collections.Counter((hit[2], hit[1].rsplit("/", 1)[1]) for hit in hits)
print("ECO wire ends on pins at gcell lines: %d on %d nets" % (len(hits), len(nets)))
for (master, pin), count in by_pin.most_common(5):
    print("    %5d  %s/%s" % (count, master, pin))
