# Lists the ECO quadrant's boundary ports whose combinational cone, up to the first register, clock gate or
# macro, passes through a cell that the ECO added: the arcs of the ECO's Liberty views that run through new cells.
# Before the ECO stage escaped the slash in the new cells' names, the flow's SPEF left those cells' pins out, so
# these arcs missed some wire; since the rename the flow reads it (doc/eco.rst, Detailed route and repair).
# Usage: openroad -python -exit scripts/eco_boundary_cells.py RESULTS_DIR
import collections
import os
import re
import sys

from openroad import Design, Tech

results = os.environ.get("ECO_RESULTS") or sys.argv[-1]
added_list = os.path.join(results, "eco_grt_added.txt")
if not os.path.isfile(added_list) or not os.path.isfile(os.path.join(results, "6_final.odb")):
    print(f"FAIL no added-cell list or final database in {results}")
    sys.exit(1)
added = {line.split()[0] for line in open(added_list) if line.strip()}
if not added:
    print("FAIL the added-cell list is empty")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(results, "6_final.odb"))
block = design.getBlock()
# After the reroute the ECO stage escapes the slash in the new cells' names (flow/tmem_quadrant_eco/rename.py), so
# a listed eco_ name is looked up as written and then with its slash escaped.
BARE = re.compile(r"(?<!\\)/")


def stored(name):
    if block.findInst(name) is not None:
        return name
    if name.startswith("eco_") and block.findInst(BARE.sub(r"\\/", name)) is not None:
        return BARE.sub(r"\\/", name)
    return None


found = {name: stored(name) for name in added}
missing = [name for name, inst_name in found.items() if inst_name is None]
if missing:
    print(f"FAIL {len(missing)} listed cells are not in the database, e.g. {missing[0]}")
    sys.exit(1)
added = set(found.values())

SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC")


def stops(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(SEQUENTIAL)


def cone(net, forward):
    seen, hit, todo = set(), set(), [net]
    while todo:
        net = todo.pop()
        if net.getName() in seen or net.getSigType() in ("POWER", "GROUND"):
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not (iterm.isInputSignal() if forward else iterm.isOutputSignal()) or stops(inst):
                continue
            if inst.getName() in added:
                hit.add(inst.getName())
            for other in inst.getITerms():
                if (other.isOutputSignal() if forward else other.isInputSignal()) and other.getNet():
                    todo.append(other.getNet())
    return hit


ports = list(block.getBTerms())
rows = []
for bterm in ports:
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    hit = cone(net, bterm.getIoType() == "INPUT")
    if hit:
        masters = sorted({block.findInst(name).getMaster().getName() for name in hit})
        rows.append((bterm.getName(), bterm.getIoType(), sorted(hit), masters))

directions = collections.Counter(row[1] for row in rows)
for name, direction, hit, masters in rows:
    print(f"{name} {direction} {len(hit)} added cells: {' '.join(hit[:6])}{' ...' if len(hit) > 6 else ''} "
          f"({', '.join(masters)})")
print(f"FIGURE boundary_ports_through_added_cells {len(rows)} of {len(ports)} "
      f"(inputs {directions['INPUT']}, outputs {directions['OUTPUT']})")
print("PASS the cones of every boundary port were walked")
