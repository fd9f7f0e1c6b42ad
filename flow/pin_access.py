# PSEQ pin access of a cell pin

import ctypes
import os
import re
import sys

import odb
from openroad import Design, Tech

# The router's first detailed-route pass works in boxes of 7 by 7 GCells
# from the GCell grid's origin. The database does not hold this; it is
# the router's own default (its strategy table).
WORKER_GCELLS = 7
SIGNS = {"R0": (1, 1), "R180": (-1, -1), "MX": (1, -1), "MY": (-1, 1)}
POINTER = ctypes.POINTER(ctypes.c_void_p)
access_point_addresses = {}


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed(inst, box):
    sign_x, sign_y = SIGNS[inst.getOrient()]
    origin_x, origin_y = inst.getOrigin()
    xs = sorted((sign_x * box.xMin() + origin_x, sign_x * box.xMax() + origin_x))
    ys = sorted((sign_y * box.yMin() + origin_y, sign_y * box.yMax() + origin_y))
    return (xs[0], ys[0], xs[1], ys[1])


def text(rect):
    return "(%d %d %d %d)" % tuple(rect)


def touches(rect, x, y, margin=0):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pin_shapes(iterm):
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            shapes.append((box.getTechLayer().getName(), rectangle(box), placed(iterm.getInst(), box)))
    return shapes


# dbMPin.getPinAccess returns a vector of vectors that the Python wrapper
# cannot index, so both vectors are read through ctypes and their entries
# matched to the block's access points by address.
def stored_access_points(block, iterm):
    if not access_point_addresses:
        access_point_addresses.update({int(point.this): point for point in block.getAccessPoints()})
    inst = iterm.getInst()
    index = inst.getPinAccessIdx()
    origin_x, origin_y = inst.getLocation()
    points = []
    for mpin in iterm.getMTerm().getMPins():
        outer = ctypes.cast(int(mpin.getPinAccess()), POINTER)
        if not outer[0] or index < 0 or index >= (outer[1] - outer[0]) // 24:
            continue
        inner = ctypes.cast(outer[0] + 24 * index, POINTER)
        for slot in range((inner[1] - inner[0]) // 8 if inner[0] else 0):
            point = access_point_addresses.get(ctypes.cast(inner[0] + 8 * slot, POINTER)[0])
            if point is not None:
                x, y = point.getPoint()
                points.append((point.getLayer().getName(), x + origin_x, y + origin_y))
    return points


def worker_boxes(block, x, y):
    grid = block.getGCellGrid()
    die = block.getDieArea()
    spans = []
    for lines, high, value in ((grid.getGridX(), die.xMax(), x), (grid.getGridY(), die.yMax(), y)):
        found = []
        for first in range(0, len(lines), WORKER_GCELLS):
            last = first + WORKER_GCELLS
            span = (lines[first], lines[last] if last < len(lines) else high)
            if span[0] <= value <= span[1]:
                found.append(span)
        spans.append(found)
    return [(sx[0], sy[0], sx[1], sy[1]) for sx in spans[0] for sy in spans[1]]


def truncated_ends(net):
    ends = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            if extension == 0:
                ends.append((decoder.getLayer().getName(), x, y))
    return ends


# An incremental route takes a kept wire's truncated end on a pin as a
# connection to that pin. It stops with DRT-1231 when the worker box of
# that end holds none of the pin's access points.
def ends_on_pin(block, iterm, access_points, ends):
    shapes = pin_shapes(iterm)
    found = []
    for layer, x, y in ends:
        if not any(name == layer and touches(rect, x, y) for name, _, rect in shapes):
            continue
        for box in worker_boxes(block, x, y):
            inside = [point for point in access_points if touches(box, point[1], point[2])]
            found.append((layer, x, y, box, len(inside)))
    return found


def check_routed_pins(block):
    print("Checking the truncated wire ends on every routed pin")
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        ends = truncated_ends(net)
        for iterm in net.getITerms() if ends else []:
            for layer, x, y, box, inside in ends_on_pin(block, iterm, stored_access_points(block, iterm), ends):
                if inside == 0:
                    count += 1
                    print("No access point: %s/%s, %s end (%d %d), worker %s" % (
                        iterm.getInst().getName(), iterm.getMTerm().getName(), layer, x, y, text(box)))
    print("%d wire ends on a pin without an access point in their worker" % count)


def report_pin(block, pin_name):
    tech = block.getDb().getTech()
    inst_name, term_name = pin_name.rsplit("/", 1)
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", inst_name)
    inst = block.findInst(inst_name) or block.findInst(escaped) or block.findInst(inst_name.replace("\\", ""))
    if inst is None or inst.findITerm(term_name) is None:
        raise RuntimeError("no pin %s in the database" % pin_name)
    iterm = inst.findITerm(term_name)
    master = inst.getMaster()
    cell = rectangle(inst.getBBox())

    # Report the cell and its row
    print("Cell %s" % inst.getName())
    print("  master %s (%s), orientation %s, location %d %d, %s" % (
        master.getName(), master.getType(), inst.getOrient(), cell[0], cell[1], inst.getPlacementStatus()))
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.yMin() == cell[1] and row_box.xMin() <= cell[0] <= row_box.xMax():
            width = row.getSite().getWidth()
            print("  row %s, site %s, row orientation %s, site %d of %d, %d sites before the row end" % (
                row.getName(), row.getSite().getName(), row.getOrient(), (cell[0] - row_box.xMin()) // width,
                row.getSiteCount(), (row_box.xMax() - cell[2]) // width))
    region = inst.getRegion()
    print("  region %s" % (region.getName() if region else "none"))

    # List the cells, macros and blockages around it
    # The window reaches two sites to each side and one row up and down.
    window = (cell[0] - 108, cell[1] - 270, cell[2] + 108, cell[3] + 270)
    print("Cells within two sites and one row")
    for other in block.getInsts():
        other_rect = rectangle(other.getBBox())
        if other != inst and overlaps(other_rect, window):
            print("  %-40s %-24s %-12s %-4s %s" % (other.getName(), other.getMaster().getName(),
                                                  other.getMaster().getType(), other.getOrient(), text(other_rect)))
        if other.getMaster().isBlock():
            gap = max(other_rect[0] - cell[2], cell[0] - other_rect[2], other_rect[1] - cell[3], cell[1] - other_rect[3])
            if gap < 10000:
                print("  macro %s %d dbu away" % (other.getName(), gap))
    for blockage in list(block.getBlockages()) + list(block.getObstructions()):
        if overlaps(rectangle(blockage.getBBox()), window):
            print("  blockage %s" % text(rectangle(blockage.getBBox())))

    # Report the pin's shapes
    net = iterm.getNet()
    print("Pin %s, net %s, %d pins on the net, %s" % (
        term_name, net.getName() if net else "none", len(net.getITerms()) if net else 0,
        "routed" if net and net.getWire() else "no wire"))
    shapes = pin_shapes(iterm)
    for layer, master_rect, rect in shapes:
        print("  %-3s master %-26s placed %s" % (layer, text(master_rect), text(rect)))

    # Collect the shapes near the cell
    # Own pins, the cell's and its neighbours' pins and obstructions, the
    # supply wires and the wires and vias of every net. A net whose route
    # guides miss the cell's GCell and its neighbours is skipped, since
    # decoding every wire in Python takes minutes.
    near = []
    for other in block.getInsts():
        if not overlaps(rectangle(other.getBBox()), window):
            continue
        owner = "own" if other == inst else other.getName()
        for other_term in other.getITerms():
            if other_term != iterm:
                for layer, _, rect in pin_shapes(other_term):
                    near.append((layer, rect, "%s pin %s" % (owner, other_term.getMTerm().getName())))
        for box in other.getMaster().getObstructions():
            if box.getTechLayer() is not None:
                near.append((box.getTechLayer().getName(), placed(other, box), "%s OBS" % owner))
    guide_window = (window[0] - 570, window[1] - 570, window[2] + 570, window[3] + 570)
    for other_net in block.getNets():
        if other_net.isSpecial():
            for swire in other_net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and overlaps(rectangle(box), window):
                        near.append((box.getTechLayer().getName(), rectangle(box), "supply %s" % other_net.getName()))
            continue
        wire = other_net.getWire()
        guides = [rectangle(guide.getBox()) for guide in other_net.getGuides()]
        if wire is None or (guides and not any(overlaps(guide, guide_window) for guide in guides)):
            continue
        label = "%s net %s" % ("own" if other_net == net else "other", other_net.getName())
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    if overlaps(rectangle(shape.shape.getBox()), window):
                        near.append((shape.shape.getTechLayer().getName(), rectangle(shape.shape.getBox()), label))
                    continue
                via = shape.shape.getTechVia()
                for box in via.getBoxes() if via else []:
                    rect = (box.xMin() + shape.point.x(), box.yMin() + shape.point.y(),
                            box.xMax() + shape.point.x(), box.yMax() + shape.point.y())
                    if overlaps(rect, window):
                        near.append((box.getTechLayer().getName(), rect, "%s via %s" % (label, via.getName())))
    print("Shapes near the cell: %d" % len(near))
    for layer, rect, label in near:
        if label.startswith("supply") and overlaps(rect, cell):
            print("  %-3s %s %s" % (layer, text(rect), label))

    # Report the tracks that cross each routing shape
    # Each layer's tracks in its own direction; their crossings are the
    # on-track points where the router can reach the shape.
    access_points = stored_access_points(block, iterm)
    access_at = set(access_points)
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    for layer, _, rect in shapes:
        if layer not in routing[:-1]:
            continue
        above = routing[routing.index(layer) + 1]
        print("Tracks across the %s shape %s" % (layer, text(rect)))
        xs, ys = set(), set()
        for name in (layer, above):
            grid = block.findTrackGrid(tech.findLayer(name))
            direction = tech.findLayer(name).getDirection()
            if direction == "VERTICAL":
                tracks = [x for x in grid.getGridX() if rect[0] <= x <= rect[2]]
                xs.update(tracks)
            else:
                tracks = [y for y in grid.getGridY() if rect[1] <= y <= rect[3]]
                ys.update(tracks)
            print("  %s %s tracks at %s" % (name, direction.lower(), tracks))
        for x in sorted(xs):
            for y in sorted(ys):
                for name in (layer, above):
                    half = tech.findLayer(name).getWidth() // 2
                    hits = sorted({label for shape_layer, shape_rect, label in near
                                   if shape_layer == name and touches(shape_rect, x, y, half)})
                    mark = "AP" if (name, x, y) in access_at else "  "
                    print("  %s %-3s (%d %d): %s" % (mark, name, x, y, ", ".join(hits) if hits else "free"))

    # Report the router's access points
    print("Access points: %d (pin access group %d of the master's pin)" % (len(access_points), inst.getPinAccessIdx()))
    for layer, x, y in access_points:
        print("  %-3s %d %d" % (layer, x, y))
    origin_x, origin_y = inst.getLocation()
    for point in iterm.getPrefAccessPoints():
        x, y = point.getPoint()
        print("  preferred: %s %d %d" % (point.getLayer().getName(), x + origin_x, y + origin_y))

    # Report the first-pass worker boxes over the pin
    grid = block.getGCellGrid()
    print("GCell grid: x from %d step %d, y from %d step %d; worker boxes of %d GCells" % (
        grid.getGridX()[0], grid.getGridX()[1] - grid.getGridX()[0],
        grid.getGridY()[0], grid.getGridY()[1] - grid.getGridY()[0], WORKER_GCELLS))
    boxes = set()
    for _, _, rect in shapes:
        boxes.update(worker_boxes(block, rect[0], rect[1]))
        boxes.update(worker_boxes(block, rect[2], rect[3]))
    for box in sorted(boxes):
        inside = [point for point in access_points if touches(box, point[1], point[2])]
        print("Worker %s: %d access points of the pin" % (text(box), len(inside)))

    # Check the kept wire's truncated ends on the pin
    if net is None or net.getWire() is None:
        print("No wire on net %s: a route lays it from its guides" % (net.getName() if net else "none"))
        return
    ends = ends_on_pin(block, iterm, access_points, truncated_ends(net))
    for layer, x, y, box, inside in ends:
        verdict = "reached" if inside else "NO access point, DRT-1231 on an incremental route"
        print("Wire end %s (%d %d) on the pin, worker %s: %d access points, %s" % (
            layer, x, y, text(box), inside, verdict))
    if not ends:
        print("No truncated wire end of net %s on the pin" % net.getName())


arguments = sys.argv[1:]
database_path = arguments[0] if arguments else os.environ.get("PSEQ_PA_DB", "build/pseq/eco/pseq_unrouted.odb")
pin_name = arguments[1] if len(arguments) > 1 else os.environ.get("PSEQ_PA_PIN", "")
print("Reading %s" % database_path)
tool = Tech()
design = Design(tool)
design.readDb(database_path)
block = design.getBlock()

# Run the router's pin access on request
# It covers every cell and replaces the stored access points; without it
# they are those of the last route that wrote the database. The session
# here starts with one thread whatever -threads says, so the count is set
# again (PSEQ_PA_THREADS, 4 by default).
if os.environ.get("PSEQ_PA_RUN"):
    threads = int(os.environ.get("PSEQ_PA_THREADS", "4"))
    print("Running pin access on the whole design at %d threads" % threads)
    design.evalTclString("set_thread_count %d" % threads)
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M5-M7")
    design.evalTclString("pin_access")

if pin_name:
    report_pin(block, pin_name)
else:
    check_routed_pins(block)
