# SINGLE NETS ROUTED AGAIN, FROM THE ROUTER'S LAST MARKERS
# The router's incremental mode routes every net of a routed block again, so each signal net named in the detailed
# router's last report is routed alone in a scratch copy, in which every other net near it is held as special
# wiring and every other net is special without wires, and its new wires are copied into a copy of the database.
# The closed top's ECO stage does the same for its own list of nets (flow/tmem/eco_reroute.py).
#
#   net_reroute.py prepare DATABASE REPORT LIST SCRATCH
#                                     writes SCRATCH/tech.lef, cells_*.lef, scratch.def, nets.txt; LIST names more nets,
#                                     one a line, each with its reason after a '#', and routing keep-outs of the
#                                     scratch copy as 'keepout LAYER X1 Y1 X2 Y2' in microns, each with its reason
#   (flow/lib/net_reroute.tcl routes the scratch copy into SCRATCH/routed.odb)
#   net_reroute.py splice DATABASE SCRATCH OUTPUT    copies the new wires into DATABASE and writes OUTPUT
#
# A report with no marker and an empty list give an empty nets.txt, and splice then writes DATABASE unchanged. A marker that names no
# signal net, a net without wires, or a new wire that leaves the window in which other nets keep their shapes fails.

import os
import re
import shutil
import sys

import odb
from openroad import Design, Tech

WINDOW = 5000  # nm around each net to mend in which other nets keep their shapes


def fail(message):
    print(f"[ERROR FLW-0940] net reroute: {message}")
    sys.exit(1)


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    if net is None:
        net = block.findNet(name.replace("\\", "").replace("[", "\\[").replace("]", "\\]"))
    return net


def shapes_of(wire):
    """Every shape of a wire as (item, point x, point y)."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape, shape.point.x(), shape.point.y()


def extent_of(wire):
    extent = None
    for item, _, _ in shapes_of(wire):
        box = item.getBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        extent = corners if extent is None else (min(extent[0], corners[0]), min(extent[1], corners[1]),
                                                 max(extent[2], corners[2]), max(extent[3], corners[3]))
    return extent


def marker_nets(report):
    """The signal nets named in the router's report, and the number of markers in it."""
    with open(report) as channel:
        text = channel.read()
    markers = len(re.findall(r"violation type:", text))
    names = set()
    for line in text.splitlines():
        if line.strip().startswith("srcs:"):
            for name in re.findall(r"net:(\S+)", line):
                if name not in ("VDD", "VSS"):
                    names.add(name)
    return markers, sorted(names)


def listed_nets(path):
    """The nets of a list, and its keep-outs as (layer, x1, y1, x2, y2) in microns."""
    names = []
    keepouts = []
    with open(path) as channel:
        for line in channel:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "keepout":
                if len(fields) != 6:
                    fail(f"{path}: a keep-out needs a layer and four coordinates: {line.strip()}")
                try:
                    keepouts.append((fields[1], *[float(value) for value in fields[2:]]))
                except ValueError:
                    fail(f"{path}: unparsed keep-out: {line.strip()}")
            elif len(fields) == 1:
                names.append(fields[0])
            else:
                fail(f"{path}: unparsed line: {line.strip()}")
    return names, keepouts


def prepare(database, report, listed, scratch):
    markers, names = marker_nets(report)
    os.makedirs(scratch, exist_ok=True)
    print(f"[INFO FLW-0941] net reroute: {markers} markers, {len(names)} signal nets: {' '.join(names)}")
    if markers > 0 and not names:
        fail(f"{markers} markers in {report} name no signal net")
    extra, keepouts = listed_nets(listed)
    print(f"[INFO FLW-0948] net reroute: {len(extra)} listed nets: {' '.join(extra)}")
    names = sorted(set(names) | set(extra))
    if not names:
        open(os.path.join(scratch, "nets.txt"), "w").close()
        return

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    targets = []
    for name in names:
        net = find_net(block, name)
        if net is None:
            fail(f"no net {name}")
        if net.getWire() is None:
            fail(f"{net.getName()} has no wires")
        targets.append(net)

    # WINDOWS
    boxes = []
    for net in targets:
        x1, y1, x2, y2 = extent_of(net.getWire())
        boxes.append((x1 - WINDOW, y1 - WINDOW, x2 + WINDOW, y2 + WINDOW))

    def in_window(box):
        return any(box.xMin() < bx2 and box.xMax() > bx1 and box.yMin() < by2 and box.yMax() > by1
                   for bx1, by1, bx2, by2 in boxes)

    # SCRATCH COPY
    target_ids = {net.getId() for net in targets}
    held = 0
    for net in block.getNets():
        if net.getId() in target_ids or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            kept = []
            for item, x, y in shapes_of(wire):
                if not in_window(item.getBox()):
                    continue
                if item.isVia():
                    if item.getTechVia() is None:
                        fail(f"{net.getName()} has a via that is no technology via")
                    kept.append(("via", item.getTechVia(), x, y))
                else:
                    box = item.getBox()
                    kept.append(("wire", item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            odb.dbWire.destroy(wire)
            if kept:
                swire = odb.dbSWire.create(net, "ROUTED")
                for piece in kept:
                    if piece[0] == "via":
                        odb.dbSBox.create(swire, piece[1], piece[2], piece[3], "NONE")
                    else:
                        odb.dbSBox.create(swire, piece[1], piece[2], piece[3], piece[4], piece[5], "NONE")
                held += 1
        net.setSpecial()
        net.clearGuides()
    for net in targets:
        odb.dbWire.destroy(net.getWire())

    # KEEP-OUTS
    # The router holds no corner spacing to special wiring, so where a held net's corner would meet a rerouted
    # net's, the list puts a routing obstruction over the corner, grown by the corner spacing less the spacing.
    # Each lies in a window; it exists only in the scratch copy.
    units = block.getDbUnitsPerMicron()
    for layer_name, *corners in keepouts:
        layer = block.getTech().findLayer(layer_name)
        if layer is None or layer.getType() != "ROUTING":
            fail(f"keep-out on {layer_name}, which is no routing layer")
        x1, y1, x2, y2 = [round(value * units) for value in corners]
        if not (x1 < x2 and y1 < y2):
            fail(f"keep-out {layer_name} {corners} is empty")
        if not any(x1 >= bx1 and y1 >= by1 and x2 <= bx2 and y2 <= by2 for bx1, by1, bx2, by2 in boxes):
            fail(f"keep-out {layer_name} {corners} lies outside every window")
        odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
        print(f"[INFO FLW-0949] net reroute: keep-out on {layer_name} at {' '.join(str(value) for value in corners)} um")
    print(f"[INFO FLW-0942] net reroute: {held} nets held as special wiring in the windows")

    odb.write_tech_lef(tech.getDB().getTech(), os.path.join(scratch, "tech.lef"))
    for index, library in enumerate(tech.getDB().getLibs()):
        odb.write_lef(library, os.path.join(scratch, f"cells_{index}.lef"))
    odb.write_def(block, os.path.join(scratch, "scratch.def"))
    with open(os.path.join(scratch, "nets.txt"), "w") as channel:
        channel.write("\n".join(net.getName() for net in targets) + "\n")
    with open(os.path.join(scratch, "windows.txt"), "w") as channel:
        for net, box in zip(targets, boxes):
            channel.write(f"{net.getName()} {' '.join(str(value) for value in box)}\n")


def splice(database, scratch, output):
    with open(os.path.join(scratch, "nets.txt")) as channel:
        names = channel.read().split()
    if not names:
        shutil.copyfile(database, output)
        print("[INFO FLW-0943] net reroute: no net to route, database copied")
        return
    windows = {}
    with open(os.path.join(scratch, "windows.txt")) as channel:
        for line in channel:
            fields = line.split()
            windows[fields[0]] = tuple(int(value) for value in fields[1:])
    routed = odb.dbDatabase.create()
    odb.read_db(routed, os.path.join(scratch, "routed.odb"))
    routed_block = routed.getChip().getBlock()
    keep = odb.dbDatabase.create()
    odb.read_db(keep, database)
    keep_block = keep.getChip().getBlock()
    keep_tech = keep.getTech()
    decoder_type = odb.dbWireDecoder
    for name in names:
        net = find_net(routed_block, name)
        if net is None or net.getWire() is None:
            fail(f"{name} was not routed")
        x1, y1, x2, y2 = extent_of(net.getWire())
        wx1, wy1, wx2, wy2 = windows[name]
        if x1 < wx1 or y1 < wy1 or x2 > wx2 or y2 > wy2:
            fail(f"{name}: new wire ({x1} {y1} {x2} {y2}) leaves its window ({wx1} {wy1} {wx2} {wy2})")
        kept = find_net(keep_block, name)
        if kept.getWire() is not None:
            odb.dbWire.destroy(kept.getWire())
        wire = odb.dbWire.create(kept)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        junctions = {}
        while True:
            operation = decoder.next()
            if operation == decoder_type.END_DECODE:
                break
            if operation == decoder_type.PATH:
                encoder.newPath(keep_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
            elif operation == decoder_type.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            elif operation == decoder_type.POINT:
                x, y = decoder.getPoint()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            elif operation == decoder_type.POINT_EXT:
                x, y, extension = decoder.getPoint_ext()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
            elif operation == decoder_type.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(keep_tech.findVia(decoder.getTechVia().getName()))
            elif operation == decoder_type.ITERM:
                iterm = decoder.getITerm()
                instance = keep_block.findInst(iterm.getInst().getName())
                encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
            elif operation == decoder_type.BTERM:
                encoder.addBTerm(keep_block.findBTerm(decoder.getBTerm().getName()))
            elif operation == decoder_type.RECT:
                # The decoder's getRect has no Python binding; a rectangle's four offsets stand at its index.
                start = decoder.getJunctionId()
                encoder.addRect(*[net.getWire().getData(start + offset) for offset in range(4)])
            else:
                fail(f"{net.getName()}: wire operation {operation} is not copied")
        encoder.end()
        print(f"[INFO FLW-0944] net reroute: {kept.getName()} routed again, {wire.getLength()} nm of wire")
    odb.write_db(keep, output)


if (sys.argv[1:2], len(sys.argv)) not in ((["prepare"], 6), (["splice"], 5)):
    fail("usage: net_reroute.py prepare DATABASE REPORT LIST SCRATCH | splice DATABASE SCRATCH OUTPUT")
{"prepare": prepare, "splice": splice}[sys.argv[1]](*sys.argv[2:])
