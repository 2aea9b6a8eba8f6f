import re
import sys
from collections import defaultdict

cells = defaultdict(int)
area = defaultdict(float)
flops = defaultdict(int)
unit = None

# Yosys lists the cells of each module with the instance path in the module's name
# (psu_fma$psu.u_depth.u_fma_0), and they are summed by the unit under the top.
for line in open(sys.argv[1]):
    header = re.match(r"=== (\S+) ===", line)
    if header:
        path = header.group(1).split("$", 1)[1].split(".") if "$" in header.group(1) else ["psu"]
        unit = path[1] if len(path) > 1 else "(top)"
        unit = re.sub(r"\[\d+\]$", "[*]", unit)
        continue
    if line.startswith("=== design hierarchy"):
        break
    entry = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fakeram\S*)\s*$", line)
    if unit and entry:
        count, cell_area, name = int(entry.group(1)), float(entry.group(2)), entry.group(3)
        cells[unit] += count
        area[unit] += cell_area
        if name.startswith(("DFF", "SDF")):
            flops[unit] += count

print(f"{'unit':24} {'cells':>8} {'flops':>8} {'area um2':>10}")
for name in sorted(cells, key=lambda key: -cells[key]):
    print(f"{name:24} {cells[name]:8d} {flops[name]:8d} {area[name]:10.1f}")
print(f"{'total':24} {sum(cells.values()):8d} {sum(flops.values()):8d} {sum(area.values()):10.1f}")
