# SINGLE NETS ROUTED AGAIN
# The router's incremental mode routes every net of the top again (a trial on run 90 with two nets' wires taken
# out: 2,436 markers after 30% of its first iteration). So each net to mend is routed alone in a scratch copy, in
# which every other net near it is held as special wiring and every other net is special without wires, and its
# new wires are copied into the database. "prepare" writes the scratch copy as LEF and DEF, which
# flow/tmem/eco_reroute.tcl routes (routed from the database itself, the router crashed writing its access
# points back), and "splice" copies the new wires in.

import os
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
database = os.path.join(results, "5_4_eco.odb")
scratch = os.path.join(results, "eco_reroute")
mode = sys.argv[1]
window = 5000  # nm around each net to mend in which other nets keep their shapes


def fail(message):
    print(f"[ERROR FLW-0950] reroute: {message}")
    sys.exit(1)


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


def prepare():
    # NETS TO MEND
    # The signal nets of the router's markers at supply stacks that the supply via repair kept, and every net with an
    # M4 shape in the keep-out beside a partition (below).
    with open(os.path.join(results, "eco_kept_nets.txt")) as channel:
        names = set(channel.read().split())

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()


    # KEEP-OUT ON M4 BESIDE THE PARTITIONS
    # The partitions' pins are on M5 at their north and south edges, behind their M1 to M6 obstruction. A V4 on the
    # first M4 track outside an edge, 12 nm from it, has its M4 and M3 enclosures reach into the obstruction, which
    # the router took for clear once (rd_data[889], run 90: two shorts in sign-off, none in the router's report).
    # A 24 nm band on M4 along each such edge leaves the next track, 60 nm out, which every other net there took.
    band = 24
    bands = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            bands.append((box.xMin(), box.yMax(), box.xMax(), box.yMax() + band))
            bands.append((box.xMin(), box.yMin() - band, box.xMax(), box.yMin()))
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    px, py = shape.point.x(), shape.point.y()
                    pieces = [(px + b.xMin(), py + b.yMin(), px + b.xMax(), py + b.yMax())
                              for b in item.getTechVia().getBoxes() if b.getTechLayer().getName() == "M4"]
                elif item.getTechLayer().getName() == "M4":
                    box = item.getBox()
                    pieces = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                else:
                    pieces = []
                for x1, y1, x2, y2 in pieces:
                    if any(x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1 for bx1, by1, bx2, by2 in bands):
                        found = True
        if found:
            names.add(net.getName())

    names = sorted(names)
    print(f"[INFO FLW-0951] reroute: {len(names)} nets: {' '.join(names)}")
    os.makedirs(scratch, exist_ok=True)
    if not names:
        open(os.path.join(scratch, "nets.txt"), "w").close()
        return
    targets = []
    for name in names:
        net = find_net(block, name)
        if net is None:
            fail(f"no net {name}")
        targets.append(net)

    # WINDOWS
    boxes = []
    for net in targets:
        if net.getWire() is None:
            fail(f"{net.getName()} has no wires")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        extent = None
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape.getBox()
                corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                extent = corners if extent is None else (min(extent[0], corners[0]), min(extent[1], corners[1]),
                                                         max(extent[2], corners[2]), max(extent[3], corners[3]))
        boxes.append((extent[0] - window, extent[1] - window, extent[2] + window, extent[3] + window))


    def in_window(x1, y1, x2, y2):
        return any(x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1 for bx1, by1, bx2, by2 in boxes)


    # SCRATCH COPY
    target_ids = {net.getId() for net in targets}
    held = 0
    for net in block.getNets():
        if net.getId() in target_ids or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            shapes = []
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        box = item.getBox()
                        if in_window(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                            shapes.append(("via", item.getTechVia(), shape.point.x(), shape.point.y()))
                    else:
                        box = item.getBox()
                        if in_window(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                            shapes.append(("wire", item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            odb.dbWire.destroy(wire)
            if shapes:
                swire = odb.dbSWire.create(net, "ROUTED")
                for item in shapes:
                    if item[0] == "via":
                        if item[1] is None:
                            fail(f"{net.getName()} has a via that is no technology via")
                        odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
                    else:
                        odb.dbSBox.create(swire, item[1], item[2], item[3], item[4], item[5], "NONE")
                held += 1
        net.setSpecial()
        net.clearGuides()
    for net in targets:
        odb.dbWire.destroy(net.getWire())
    print(f"[INFO FLW-0952] reroute: {held} nets held as special wiring in the windows")

    m4 = tech.getDB().getTech().findLayer("M4")
    for x1, y1, x2, y2 in bands:
        odb.dbObstruction.create(block, m4, x1, y1, x2, y2)

    # SCRATCH FILES
    odb.write_tech_lef(tech.getDB().getTech(), os.path.join(scratch, "tech.lef"))
    for index, library in enumerate(tech.getDB().getLibs()):
        odb.write_lef(library, os.path.join(scratch, f"cells_{index}.lef"))
    odb.write_def(block, os.path.join(scratch, "scratch.def"))
    with open(os.path.join(scratch, "nets.txt"), "w") as channel:
        channel.write("\n".join(net.getName() for net in targets) + "\n")


def splice():
    # COPY INTO THE DATABASE
    with open(os.path.join(scratch, "nets.txt")) as channel:
        names = channel.read().split()
    if not names:
        return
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
        print(f"[INFO FLW-0954] reroute: {net.getName()} routed again, {wire.getLength()} nm of wire")
    odb.write_db(keep, database)


{"prepare": prepare, "splice": splice}[mode]()
