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


def column_span(low, high):
    first = max(bisect.bisect_right(x_lines, low) - 1, 0)
    last = min(bisect.bisect_left(x_lines, high) - 1, columns - 1)
    return first, last


def row_span(low, high):
    first = max(bisect.bisect_right(y_lines, low) - 1, 0)
    last = min(bisect.bisect_left(y_lines, high) - 1, rows - 1)
    return first, last


# ROUTING LAYERS
bottom_name, top_name = design.evalTclString("set signal_layers").split()
db_tech = block.getDb().getTech()
bottom = db_tech.findLayer(bottom_name).getRoutingLevel()
top = db_tech.findLayer(top_name).getRoutingLevel()
layers = [layer for layer in db_tech.getLayers()
          if layer.getType() == "ROUTING" and bottom <= layer.getRoutingLevel() <= top]
layer_index = {layer.getName(): index for index, layer in enumerate(layers)}

# CAPACITY
# A gcell holds the tracks of a layer whose centre lines cross it in the preferred direction. A track is
# blocked where a wire on it would come within minimum spacing of an obstruction, and the blocked length is
# taken off that gcell's share of the track.
obstructions = {layer.getName(): [] for layer in layers}


def add_obstruction(layer, x_low, y_low, x_high, y_high):
    if layer is not None and layer.getName() in obstructions:
        obstructions[layer.getName()].append((x_low, y_low, x_high, y_high))


# The SWIG proxy of dbTransform does not take a Rect, so the macro orientations are applied here.
orientations = {
    "R0": lambda x, y, w, h: (x, y),
    "R90": lambda x, y, w, h: (h - y, x),
    "R180": lambda x, y, w, h: (w - x, h - y),
    "R270": lambda x, y, w, h: (y, w - x),
    "MX": lambda x, y, w, h: (x, h - y),
    "MY": lambda x, y, w, h: (w - x, y),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    placement = inst.getBBox()
    macros.append(placement)
    place = orientations[inst.getOrient()]
    for shape in master.getObstructions():
        corners = [place(x, y, master.getWidth(), master.getHeight())
                   for x, y in ((shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax()))]
        xs = [placement.xMin() + x for x, _ in corners]
        ys = [placement.yMin() + y for _, y in corners]
        add_obstruction(shape.getTechLayer(), min(xs), min(ys), max(xs), max(ys))
for obstruction in block.getObstructions():
    shape = obstruction.getBBox()
    add_obstruction(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

# Supply wires and the pads of their via stacks.
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                add_obstruction(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            x, y = shape.getViaXY()
            for pad in via.getBoxes():
                add_obstruction(pad.getTechLayer(), x + pad.xMin(), y + pad.yMin(), x + pad.xMax(), y + pad.yMax())


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


capacity = []
horizontal = []
for layer in layers:
    is_horizontal = layer.getDirection() == "HORIZONTAL"
    horizontal.append(is_horizontal)
    track_grid = block.findTrackGrid(layer)
    if track_grid is None:
        sys.exit(f"congestion: {database} has no tracks on {layer.getName()}")
    tracks = sorted(set(track_grid.getGridY() if is_horizontal else track_grid.getGridX()))
    lines, along_lines = (y_lines, x_lines) if is_horizontal else (x_lines, y_lines)

    # Free length of each track in each gcell along it, in gcell lengths.
    blocked = {}
    reach = layer.getWidth() // 2 + layer.getSpacing()
    for x_low, y_low, x_high, y_high in obstructions[layer.getName()]:
        across_low, across_high, along_low, along_high = (
            (y_low, y_high, x_low, x_high) if is_horizontal else (x_low, x_high, y_low, y_high))
        first = bisect.bisect_right(tracks, across_low - reach)
        last = bisect.bisect_left(tracks, across_high + reach)
        for track in range(first, last):
            blocked.setdefault(track, []).append((along_low, along_high))

    free = array.array("d", [0.0]) * cells
    for track, position in enumerate(tracks):
        across = bisect.bisect_right(lines, position) - 1
        if across < 0 or across >= len(lines) - 1:
            continue
        shares = [1.0] * (len(along_lines) - 1)
        for low, high in merged(blocked.get(track, [])):
            first = max(bisect.bisect_right(along_lines, low) - 1, 0)
            last = min(bisect.bisect_left(along_lines, high) - 1, len(along_lines) - 2)
            for along in range(first, last + 1):
                start, end = along_lines[along], along_lines[along + 1]
                overlap = min(high, end) - max(low, start)
                if overlap > 0:
                    shares[along] -= overlap / (end - start)
        for along, share in enumerate(shares):
            column, row = (along, across) if is_horizontal else (across, along)
            free[row * columns + column] += max(share, 0.0)

    # Whole tracks only, as the router counts them.
    capacity.append(array.array("i", [int(math.floor(value + 1e-6)) for value in free]))

# DEMAND
# Each net takes one track of a layer in every gcell that one of its guides on that layer covers.
demand = [array.array("i", [0]) * cells for _ in layers]
guide_count = 0
guided_nets = 0
for net in block.getNets():
    guides = net.getGuides()
    if not guides:
        continue
    guided_nets += 1
    guide_count += len(guides)
    covered = set()
    for guide in guides:
        index = layer_index.get(guide.getLayer().getName())
        if index is None:
            continue
        box = guide.getBox()
        first_column, last_column = column_span(box.xMin(), box.xMax())
        first_row, last_row = row_span(box.yMin(), box.yMax())
        for row in range(first_row, last_row + 1):
            base = index * cells + row * columns
            covered.update(range(base + first_column, base + last_column + 1))
    for key in covered:
        index, cell = divmod(key, cells)
        demand[index][cell] += 1
if guide_count == 0:
    sys.exit(f"congestion: {database} holds no global-route guides, so there is no demand to map")

# USAGE RATIO
# A gcell with demand on a layer that has no free track there counts as infinite usage.
worst = array.array("d", [-1.0]) * cells
layer_lines = []
for index, layer in enumerate(layers):
    layer_capacity = capacity[index]
    layer_demand = demand[index]
    open_cells = over_full = over_ninety = no_track = 0
    peak = 0.0
    used = offered = 0
    for cell in range(cells):
        tracks = layer_capacity[cell]
        wires = layer_demand[cell]
        used += wires
        offered += tracks
        if tracks > 0:
            open_cells += 1
            ratio = wires / tracks
            peak = max(peak, ratio)
        elif wires > 0:
            no_track += 1
            ratio = math.inf
        else:
            continue
        over_full += ratio > 1.0
        over_ninety += ratio > 0.9
        worst[cell] = max(worst[cell], ratio)
    mean_tracks = offered / max(open_cells, 1)
    direction = "horizontal" if horizontal[index] else "vertical"
    layer_lines.append(f"{layer.getName():<6}{direction:<12}{mean_tracks:>8.1f}{open_cells:>9}{used / max(offered, 1):>8.1%}"
                       f"{over_ninety:>10}{over_full:>11}{no_track:>10}{peak:>8.2f}")

mapped = [ratio for ratio in worst if ratio >= 0.0]
finite = [ratio for ratio in mapped if ratio != math.inf]
worst_over_ninety = sum(ratio > 0.9 for ratio in mapped)
worst_over_full = sum(ratio > 1.0 for ratio in mapped)

# COLOUR SCALE
scale = [
    (0.5, (0xe8, 0xee, 0xf6), "pale blue", "below 50%"),
    (0.7, (0x9e, 0xca, 0xe1), "light blue", "50% to 70%"),
    (0.8, (0x41, 0xab, 0x5d), "green", "70% to 80%"),
    (0.9, (0xfe, 0xe0, 0x8b), "yellow", "80% to 90%"),
    (1.0, (0xfc, 0x8d, 0x59), "orange", "90% to 100%"),
    (1.1, (0xd7, 0x30, 0x27), "red", "100% to 110%"),
    (math.inf, (0x67, 0x00, 0x1f), "dark red", "above 110%, or demand on a layer with no free track"),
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
pixel_columns = [min(bisect.bisect_right(x_lines, die.xMin() + (i + 0.5) * pixel) - 1, columns - 1) for i in range(width)]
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
    f"Gcell grid: {columns} x {rows} gcells of {(x_lines[1] - x_lines[0]) / dbu:.2f} x {(y_lines[1] - y_lines[0]) / dbu:.2f} um.",
    f"Guides: {guide_count} on {guided_nets} nets. Demand is one track per net in each gcell that its guides cover.",
    "Capacity is the whole tracks left free by macro obstructions, supply wires and supply vias, before any",
    "layer adjustment of the router. Usage is demand over capacity.",
    "",
    "layer direction   tracks   gcells   usage  over 90%  over 100%  no track     max",
    *layer_lines,
    f"{'worst':<18}{'':>8}{len(mapped):>9}{'':>8}{worst_over_ninety:>10}{worst_over_full:>11}"
    f"{sum(ratio == math.inf for ratio in mapped):>10}{max(finite, default=0.0):>8.2f}",
    "",
    "Tracks is the mean number of free tracks in a gcell that has any, gcells counts those gcells, and no track",
    "counts gcells with demand on a layer that has no free track there. Max excludes those.",
    "",
    f"Colour scale of {os.path.basename(png_file)}, the worst layer's usage in each gcell:",
    *[f"  {name:<11}#{rgb[0]:02x}{rgb[1]:02x}{rgb[2]:02x}  {band}" for _, rgb, name, band in scale],
    "  grey       #b0b0b0  no free track and no demand on any layer",
    "Black lines are the die outline and the macro outlines. North is up.",
]
with open(summary_file, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
