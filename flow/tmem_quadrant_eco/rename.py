# NAMES OF THE NEW CELLS AND NETS
# The netlist stage makes new cells and nets in the top module under names that carry a bare slash
# (eco_u_slice7/_4292_). The timing reader takes a bare slash in a flat name for a hierarchy divider, finds no such
# instance (STA-1648, over 1,000 warnings in run 106), and leaves the wire on the new cells' pins out of the flow's
# timing and of the views. The clock tree's flat names escape the slash (clknet_0_u_slice7\/read_clock...), so this
# step escapes it in every name that starts with eco_, which keeps the written Verilog's names. It changes no shape.
#
#   rename.py DATABASE    rewrites DATABASE in place

import re
import sys

import odb

BARE = re.compile(r"(?<!\\)/")


def fail(message):
    print(f"[ERROR FLW-0935] ECO rename: {message}")
    sys.exit(1)


path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
counts = {"cells": 0, "nets": 0}
for kind, items, find in (("cells", block.getInsts(), block.findInst), ("nets", block.getNets(), block.findNet)):
    for item in list(items):
        name = item.getName()
        if not name.startswith("eco_") or not BARE.search(name):
            continue
        escaped = BARE.sub(r"\\/", name)
        if find(escaped) is not None:
            fail(f"{escaped} exists already")
        if not item.rename(escaped):
            fail(f"{name} could not be renamed")
        counts[kind] += 1
print(f"[INFO FLW-0936] ECO rename: {counts['cells']} cells and {counts['nets']} nets escaped")
odb.write_db(db, path)
