"""Sorts the router's violations by layer and type, and by where they sit against the grid and the macros."""
import collections
import re
import sys

import odb

report, database = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# GRID STACKS AND MACROS
stacks = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() and (box.getTechVia() or box.getBlockVia()).getName().startswith("VIA34"):
                stacks[round(box.yMin() / dbu / 0.27)].append(((box.xMin() + box.xMax()) / 2 / dbu))
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
macros = [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu) for box in macros]

# CELL DENSITY
tile = 5.0
density = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = inst.getBBox()
    density[(int(box.xMin() / dbu // tile), int(box.yMin() / dbu // tile))] += master.getArea() / dbu**2
dense_tiles = {key for key, area in density.items() if area / tile**2 > 0.75}


def place(x, y):
    for x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over a macro"
    for x0, y0, x1, y1 in macros:
        if x0 - 2 <= x <= x1 + 2 and y0 - 2 <= y <= y1 + 2:
            return "within 2 um of a macro"
    row = round((y - 0.0) / 0.27)
    near = [abs(x - column) for key in (row - 1, row, row + 1) for column in stacks.get(key, ())]
    if near and min(near) < 0.3:
        return "within 0.3 um of a stack"
    if (int(x // tile), int(y // tile)) in dense_tiles:
        return "cells over 75%"
    return "elsewhere"


kinds = collections.Counter()
where = collections.defaultdict(collections.Counter)
pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
kind = None
for line in open(report):
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif "bbox" in line:
        match = pattern.search(line)
        if not match or kind is None:
            sys.exit(f"drc_map: unparsed line: {line.strip()}")
        x = (float(match[1]) + float(match[3])) / 2
        y = (float(match[2]) + float(match[4])) / 2
        key = (match[5], kind)
        kinds[key] += 1
        where[key][place(x, y)] += 1
        kind = None

columns = ["over a macro", "within 2 um of a macro", "within 0.3 um of a stack", "cells over 75%", "elsewhere"]
print(f"{sum(kinds.values())} violations; {len(dense_tiles)} of {len(density)} {tile:.0f} um tiles with cells over 75%")
print(f"{'layer':6} {'type':28} {'count':>7} " + " ".join(f"{c[:14]:>14}" for c in columns))
for key, count in kinds.most_common(25):
    print(f"{key[0]:6} {key[1][:28]:28} {count:7d} " + " ".join(f"{where[key][c]:14d}" for c in columns))
total = collections.Counter()
for counter in where.values():
    total.update(counter)
print(f"{'all':6} {'':28} {sum(kinds.values()):7d} " + " ".join(f"{total[c]:14d}" for c in columns))
