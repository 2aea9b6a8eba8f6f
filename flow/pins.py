import os
import re
import sys

import odb
from openroad import Design, Tech

scripts = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, scripts)
from macros import find_roles  # noqa: E402

flow_dir = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {scripts}/settings.tcl}} message") != "0":
    sys.exit(f"pins: flow/settings.tcl: {design.evalTclString('set message')}")
design.readDb(f"{flow_dir}/2_1_floorplan.odb")

block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
macros = {role: inst.getBBox() for role, inst in find_roles(block).items()}


def um(value):
    return value / dbu


def ports(pattern):
    """Ports whose names match the pattern, in bit order."""
    found = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]

    def bit(bterm):
        match = re.search(r"\[(\d+)\]$", bterm.getName())
        return int(match.group(1)) if match else -1
    return sorted(found, key=lambda bterm: (re.sub(r"\[\d+\]$", "", bterm.getName()), bit(bterm)))


def tracks(layer_name, vertical_edge):
    """Track centres across the edge: y for pins on the east and west edges, x for north and south."""
    grid = block.findTrackGrid(db_tech.findLayer(layer_name))
    return grid.getGridY() if vertical_edge else grid.getGridX()


# PLACEMENT ON AN EDGE
# Pins of a group are spread evenly over the span, on tracks with a free track between any two pins.
used = {}
placed = []


def place(bterms, edge, low, high, layer_name, avoid=None):
    if not bterms:
        sys.exit(f"pins: empty group on the {edge} edge between {low:.2f} and {high:.2f} um")
    vertical_edge = edge in ("west", "east")
    layer = db_tech.findLayer(layer_name)
    centres = tracks(layer_name, vertical_edge)
    candidates = [index for index, t in enumerate(centres) if low * dbu <= t <= high * dbu
                  and not (avoid and avoid[0] * dbu <= t <= avoid[1] * dbu)]
    taken = used.setdefault((edge, layer_name), set())
    step = len(candidates) / len(bterms)
    if step < 2:
        sys.exit(f"pins: {len(bterms)} pins do not fit between {low:.2f} and {high:.2f} um on the {edge} edge")
    half = layer.getWidth() // 2
    length = int(0.384 * dbu)
    for order, bterm in enumerate(bterms):
        slot = int((order + 0.5) * step)
        while slot < len(candidates) and taken & {candidates[slot] - 1, candidates[slot], candidates[slot] + 1}:
            slot += 1
        if slot == len(candidates):
            sys.exit(f"pins: no free track for {bterm.getName()} on the {edge} edge")
        taken.add(candidates[slot])
        centre = centres[candidates[slot]]
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        if edge == "north":
            odb.dbBox_create(pin, layer, centre - half, die.yMax() - length, centre + half, die.yMax())
        elif edge == "south":
            odb.dbBox_create(pin, layer, centre - half, die.yMin(), centre + half, die.yMin() + length)
        elif edge == "west":
            odb.dbBox_create(pin, layer, die.xMin(), centre - half, die.xMin() + length, centre + half)
        else:
            odb.dbBox_create(pin, layer, die.xMax() - length, centre - half, die.xMax(), centre + half)
        pin.setPlacementStatus("FIRM")
        placed.append(bterm.getName())


def span(first, last):
    return um(macros[first].xMin()), um(macros[last].xMax())


horizontal = design.evalTclString("set pin_layer_horizontal_edge")
vertical = design.evalTclString("set pin_layer_vertical_edge")
pass_layer = design.evalTclString("set pin_layer_pass_through")
band_top = um(max(box.yMax() for box in macros.values()))
centre = um(die.xMin() + die.xMax()) / 2

# NORTH: DISTRIBUTOR
# Primitives enter over position setup, above the west strip and the queue pair. Attribute vertex v enters over
# the ring pair that stores its lane output: a0 over v0, a1 over d1, a2 over d2. The core clock and reset sit at
# the centre, and the pins around them keep a micron away.
clock_window = (centre - 1.5, centre + 1.5)
place(ports(r"clk_core|rst_core_n"), "north", centre - 0.5, centre + 0.5, horizontal)
place(ports(r"prim_valid|prim_ready|prim_data\[\d+\]"), "north", um(core.xMin()), um(macros["d1a"].xMin()) - 1.0,
      horizontal, clock_window)
attribute_bits = ports(r"attr_data\[\d+\]")
low, high = span("d1a", "d1b")
place(attribute_bits[128:256], "north", low, high, horizontal, clock_window)
low, high = span("v0a", "v0b")
place(ports(r"attr_valid|attr_ready") + attribute_bits[0:128], "north", low, high, horizontal, clock_window)
low, high = span("d2a", "d2b")
place(attribute_bits[256:384], "north", low, high, horizontal, clock_window)

# SOUTH: RASTERIZER, LAUNCH AND RELEASE, RING READ
# The rasterizer bus is spread under the whole queue pair and reaches its output buffer on M5 over the macros.
# Each pair's read data leaves under that pair, with the read request under v0.
low, high = span("cq0", "cq1")
place(ports(r"rast_valid|rast_ready|rast_last|rast_data\[\d+\]"), "south", low, high, horizontal)
place(ports(r"launch_.*|release_.*"), "south", um(macros["cq1"].xMax()) + 1.0, um(macros["d1a"].xMin()) - 1.0,
      horizontal)
read_data = ports(r"ring_rd_rdata\[\d+\]")
low, high = span("d1a", "d1b")
place(read_data[128:256], "south", low, high, horizontal)
low, high = span("v0a", "v0b")
place(ports(r"ring_rd_valid|ring_rd_ready|ring_rd_rvalid|ring_rd_addr\[\d+\]") + read_data[0:128], "south",
      low, high, horizontal)
low, high = span("d2a", "d2b")
place(read_data[256:384], "south", low, high, horizontal)

# EAST AND WEST: PASS-THROUGH
# Bit i enters and leaves at the same height inside the macro band, so each wire crosses straight on M6.
place(ports(r"pt_in\[\d+\]"), "east", um(core.yMin()), band_top, pass_layer)
place(ports(r"pt_out\[\d+\]"), "west", um(core.yMin()), band_top, pass_layer)

# WEST: REGISTER PORT, SCAN
north_part = band_top + 2.0
place(ports(r"clk_reg|rst_reg_n|reg_.*"), "west", north_part, (north_part + um(core.yMax())) / 2, vertical)
place(ports(r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]"), "west", (north_part + um(core.yMax())) / 2 + 1.0,
      um(core.yMax()), vertical)

missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
if missing:
    sys.exit(f"pins: {len(missing)} ports have no place: {missing[:10]}")
if len(placed) != len(set(placed)):
    sys.exit("pins: a port was placed twice")
print(f"placed {len(placed)} pins")

design.writeDb(f"{flow_dir}/2_2_pins.odb")
