import array
import bisect
import math
import os
import struct
import sys
import zlib

from openroad import Design, Tech

scripts = os.path.dirname(os.path.abspath(__file__))
flow_dir = os.environ["FLOW_DIR"]

if len(sys.argv) not in (1, 4):
    sys.exit("usage: congestion.py [ROUTED.odb PICTURE.png SUMMARY.txt]")
if len(sys.argv) == 4:
    database, png_file, summary_file = sys.argv[1:]
else:
    database = f"{flow_dir}/10_grt.odb"
    png_file = f"{flow_dir}/10_grt_congestion.png"
    summary_file = f"{flow_dir}/reports/10_grt_congestion.txt"

tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {scripts}/settings.tcl}} message") != "0":
    sys.exit(f"congestion: flow/settings.tcl: {design.evalTclString('set message')}")
if not os.path.exists(database):
    sys.exit(f"congestion: no database {database}")
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()

# GCELL GRID
grid = block.getGCellGrid()
if grid is None or not grid.getGridX() or not grid.getGridY():
    sys.exit(f"congestion: {database} has no gcell grid, so it has not been through global routing")
x_lines = list(grid.getGridX()) + [die.xMax()]
y_lines = list(grid.getGridY()) + [die.yMax()]
columns = len(x_lines) - 1
rows = len(y_lines) - 1
cells = columns * rows


# ROUTING LAYERS
bottom_name, top_name = design.evalTclString("set signal_layers").split()
db_tech = block.getDb().getTech()
bottom = db_tech.findLayer(bottom_name).getRoutingLevel()
top = db_tech.findLayer(top_name).getRoutingLevel()
layers = [layer for layer in db_tech.getLayers()
          if layer.getType() == "ROUTING" and bottom <= layer.getRoutingLevel() <= top]

# USAGE
# The global router keeps its own capacity and usage of each gcell and layer in the database. A gcell's usage is
# the worst layer's, and a layer without capacity in a gcell is left out there.
worst = array.array("d", [-1.0]) * cells
layer_lines = []
total_capacity = 0.0
for layer in layers:
    capacity_sum = usage_sum = 0.0
    over_ninety = over_full = 0
    peak = 0.0
    for row in range(rows):
        for column in range(columns):
            capacity = grid.getCapacity(layer, column, row)
            usage = grid.getUsage(layer, column, row)
            capacity_sum += capacity
            usage_sum += usage
            if capacity <= 0:
                continue
            ratio = usage / capacity
            index = row * columns + column
            worst[index] = max(worst[index], ratio)
            over_ninety += ratio > 0.9
            over_full += ratio > 1.0
            peak = max(peak, ratio)
    total_capacity += capacity_sum
    mean = usage_sum / capacity_sum if capacity_sum else 0.0
    layer_lines.append(f"{layer.getName():<6}{capacity_sum:>12,.0f}{usage_sum:>12,.0f}{100 * mean:>8.1f}%"
                       f"{over_ninety:>10}{over_full:>11}{peak:>8.2f}")
if total_capacity == 0:
    sys.exit(f"congestion: {database} holds no global-route capacity, so there is no map to draw")

mapped = [ratio for ratio in worst if ratio >= 0.0]
worst_over_ninety = sum(ratio > 0.9 for ratio in mapped)
worst_over_full = sum(ratio > 1.0 for ratio in mapped)
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# COLOUR SCALE
scale = [
    (0.5, (0xe8, 0xee, 0xf6), "pale blue", "below 50%"),
    (0.7, (0x9e, 0xca, 0xe1), "light blue", "50% to 70%"),
    (0.8, (0x41, 0xab, 0x5d), "green", "70% to 80%"),
    (0.9, (0xfe, 0xe0, 0x8b), "yellow", "80% to 90%"),
    (1.0, (0xfc, 0x8d, 0x59), "orange", "90% to 100%"),
    (1.1, (0xd7, 0x30, 0x27), "red", "100% to 110%"),
    (math.inf, (0x67, 0x00, 0x1f), "dark red", "above 110%"),
]
no_capacity = (0xb0, 0xb0, 0xb0)
outline = (0x00, 0x00, 0x00)


def colour(ratio):
    if ratio < 0.0:
        return no_capacity
    for limit, rgb, _, _ in scale:
        if ratio <= limit:
            return rgb
    return scale[-1][1]


# PICTURE
# One gcell is several pixels, so image rows in one gcell row are alike and are built once.
width = 2400
pixel = die.dx() / width
height = int(round(die.dy() / pixel))
pixel_columns = [min(bisect.bisect_right(x_lines, die.xMin() + (i + 0.5) * pixel) - 1, columns - 1)
                 for i in range(width)]
image = bytearray()
row_bytes = {}
for j in range(height):
    row = min(bisect.bisect_right(y_lines, die.yMax() - (j + 0.5) * pixel) - 1, rows - 1)
    if row not in row_bytes:
        colours = [bytes(colour(worst[row * columns + column])) for column in range(columns)]
        row_bytes[row] = b"".join(colours[column] for column in pixel_columns)
    image += row_bytes[row]


def fill(left, upper, right, lower):
    for j in range(max(upper, 0), min(lower, height - 1) + 1):
        start = (j * width + max(left, 0)) * 3
        end = (j * width + min(right, width - 1) + 1) * 3
        image[start:end] = bytes(outline) * ((end - start) // 3)


def draw_box(box, thickness):
    left = int((box.xMin() - die.xMin()) / pixel)
    right = int((box.xMax() - die.xMin()) / pixel) - 1
    upper = int((die.yMax() - box.yMax()) / pixel)
    lower = int((die.yMax() - box.yMin()) / pixel) - 1
    fill(left, upper, right, upper + thickness - 1)
    fill(left, lower - thickness + 1, right, lower)
    fill(left, upper, left + thickness - 1, lower)
    fill(right - thickness + 1, upper, right, lower)


for macro in macros:
    draw_box(macro, 3)
draw_box(die, 4)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(image[j * width * 3:(j + 1) * width * 3]) for j in range(height))
with open(png_file, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"tEXt", b"Comment\x00Generated by flow/congestion.py from " + database.encode()))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))

# SUMMARY
dbu = block.getDbUnitsPerMicron()
lines = [
    f"Global-route congestion of {database}, generated by flow/congestion.py.",
    "",
    f"Gcell grid: {columns} x {rows} gcells of {(x_lines[1] - x_lines[0]) / dbu:.2f} x "
    f"{(y_lines[1] - y_lines[0]) / dbu:.2f} um. Capacity and usage are the global router's own, in tracks,",
    "as the database keeps them.",
    "",
    "layer     capacity       usage    mean  over 90%  over 100%     max",
    *layer_lines,
    f"{'worst':<6}{'':>33}{worst_over_ninety:>10}{worst_over_full:>11}{max(mapped, default=0.0):>8.2f}",
    "",
    f"Colour scale of {os.path.basename(png_file)}, the worst layer's usage in each gcell:",
    *[f"  {name:<11}#{rgb[0]:02x}{rgb[1]:02x}{rgb[2]:02x}  {band}" for _, rgb, name, band in scale],
    "  grey       #b0b0b0  no capacity on any layer",
    "Black lines are the die outline and the macro outlines. North is up.",
]
with open(summary_file, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
