import re
import sys

import pya

# Run by klayout -zz -rd gds=FILE -rd top=NAME -rd empty=REGEX.
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"VIEWS FAIL: top cells {tops}, expected {top}")
    sys.exit(1)
top_cell = layout.cell(top)

counts = {}
for instance in top_cell.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()

allowed = re.compile(empty)
failed = False
for name in sorted(counts):
    if not layout.cell(name).is_empty():
        continue
    if allowed.fullmatch(name):
        print(f"VIEWS {name}: {counts[name]} instances, reference only (no layout in the kit)")
    else:
        print(f"VIEWS FAIL: {name} has no layout ({counts[name]} instances)")
        failed = True

box = top_cell.dbbox()
vias = sum(count for name, count in counts.items() if name.startswith("VIA"))
cells = sum(counts.values()) - vias
masters = len([name for name in counts if not name.startswith("VIA")])
print(f"VIEWS {top}: {cells} cell instances of {masters} masters and {vias} vias, "
      f"{box.width():.3f} x {box.height():.3f} um")
sys.exit(1 if failed else 0)
