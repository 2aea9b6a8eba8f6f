import os
import re
import sys

import odb
from openroad import Design, Tech

scripts = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, scripts)
from macros import ROLES, find_roles  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb")

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 2.0
CHANNEL_MINIMUM = 12.0
STRIP_MINIMUM = 14.0
RING_CONTROL_MINIMUM = 20.0
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M8", "M9"}
STRAP_LAYERS = {"M8", "M9"}
EDGES = [
    (r"prim_.*|attr_.*|clk_core|rst_core_n", "north"),
    (r"rast_.*|ring_rd_.*|launch_.*|release_.*", "south"),
    (r"pt_in\[\d+\]", "east"),
    (r"pt_out\[\d+\]|reg_.*|clk_reg|rst_reg_n|scan_.*|test_mode", "west"),
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {scripts}/settings.tcl}} message") != "0":
    sys.exit(f"check_floorplan: flow/settings.tcl: {design.evalTclString('set message')}")
design.readDb(sys.argv[2])
block = design.getBlock()
floorplan_db = odb.dbDatabase.create()
odb.read_db(floorplan_db, sys.argv[1])
floorplan = floorplan_db.getChip().getBlock()
setting = design.evalTclString
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


# OUTLINE AND STARTING UTILIZATION
# Taps and end caps are left out: the outline is sized from the synthesized cells and the macros.
start_core = floorplan.getCoreArea()
cell_area = 0.0
macro_area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master.getArea() / dbu**2
    elif master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        cell_area += master.getArea() / dbu**2
utilization = (cell_area + macro_area) / (start_core.dx() * start_core.dy() / dbu**2)
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"starting utilization {100 * utilization:.2f}% (target {100 * UTILIZATION:.0f}%, within a point)")
check(abs(float(setting("set utilization")) - UTILIZATION) < 1e-9, f"flow setting utilization {setting('set utilization')}")
aspect = core.dx() / core.dy()
check(abs(aspect - ASPECT_RATIO) < 0.01 and core.dx() > core.dy(),
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, aspect {aspect:.3f}, east-west long")
check((core.xMin(), core.yMin(), core.xMax(), core.yMax()) == (start_core.xMin(), start_core.yMin(), start_core.xMax(),
      start_core.yMax()), "core outline unchanged since the floorplan")

# MACROS
try:
    roles = find_roles(block)
except ValueError as error:
    roles = {}
    check(False, f"macro roles: {error}")
boxes = {role: inst.getBBox() for role, inst in roles.items()}
for role, inst in roles.items():
    box = boxes[role]
    check(inst.getOrient() == ROLES[role][2], f"{role} orientation {inst.getOrient()} (planned {ROLES[role][2]})")
    check(box.yMin() == core.yMin(), f"{role} flush with the south core edge (y {um(box.yMin()):.3f})")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{role} fixed ({inst.getPlacementStatus()})")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
          and box.yMax() <= core.yMax(), f"{role} inside the core")
    check(box.xMin() % block.getTech().getManufacturingGrid() == 0, f"{role} on the manufacturing grid")
order = ["cq0", "cq1", "d1a", "d1b", "v0a", "v0b", "d2a", "d2b"]
if len(boxes) == len(order):
    check(all(boxes[a].xMax() <= boxes[b].xMin() for a, b in zip(order, order[1:])),
          "macros in plan order west to east, none overlapping")
    gaps = [um(boxes[b].xMin() - boxes[a].xMax()) for a, b in (("cq0", "cq1"), ("d1a", "d1b"), ("v0a", "v0b"),
                                                                 ("d2a", "d2b"))]
    check(min(gaps) >= CHANNEL_MINIMUM and max(gaps) - min(gaps) < 0.01,
          f"channels {', '.join(f'{gap:.3f}' for gap in gaps)} um, equal and at least {CHANNEL_MINIMUM:.0f}")
    for a, b in (("d1b", "v0a"), ("v0b", "d2a")):
        check(boxes[a].xMax() == boxes[b].xMin(), f"backs of {a} and {b} abut")
    column = um(boxes["d1a"].xMin() - boxes["cq1"].xMax())
    check(column >= RING_CONTROL_MINIMUM, f"ring control column {column:.2f} um (at least {RING_CONTROL_MINIMUM:.0f})")
    strips = um(boxes["cq0"].xMin() - core.xMin()), um(core.xMax() - boxes["d2b"].xMax())
    check(min(strips) >= STRIP_MINIMUM, f"west and east strips {strips[0]:.2f} and {strips[1]:.2f} um")

# KEEP-OUTS
# No row comes within the halo of a macro, so no legal cell can. Cells are held to the halo as well once they are
# legalized; in a global placement they still overlap the macros by design.
halo = int(float(setting("set macro_halo")) * dbu)
keepouts = [odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
            for box in boxes.values()]


def intersects(a, b):
    return a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin()


rows_inside = [row.getName() for row in block.getRows() for keepout in keepouts
               if intersects(row.getBBox(), keepout)]
check(not rows_inside, f"no row inside a macro keep-out ({len(rows_inside)} found)")
row_origins = {row.getOrigin()[1] for row in block.getRows()}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = all(inst.getLocation()[1] in row_origins for inst in cells)
if legal:
    cells_inside = [inst.getName() for inst in cells for keepout in keepouts if intersects(inst.getBBox(), keepout)]
    check(not cells_inside, f"no cell inside a macro keep-out ({len(cells_inside)} found: {cells_inside[:3]})")
else:
    print("note  cells are not legalized yet, so the keep-outs are held by the rows alone")


# PINS
def edge_of(box):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return "inside"


signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
pins = {}
for bterm in signal_bterms:
    shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pins[bterm.getName()] = shapes[0] if len(shapes) == 1 else None
unplaced = [name for name, box in pins.items() if box is None]
check(not unplaced, f"every signal port has one pin shape ({len(unplaced)} without)")
wrong = []
for name, box in pins.items():
    if box is None:
        continue
    wanted = [edge for pattern, edge in EDGES if re.fullmatch(pattern, name)]
    if len(wanted) != 1 or edge_of(box) != wanted[0]:
        wrong.append(f"{name} on {edge_of(box)}")
check(not wrong, f"pin edges by interface ({len(wrong)} wrong: {wrong[:4]})")


def centre(name):
    box = pins.get(name)
    return None if box is None else ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def within(names, low, high, axis):
    points = [centre(name) for name in names]
    return all(point is not None and low <= point[axis] <= high for point in points)


if len(boxes) == len(order):
    def span(first, last):
        return boxes[first].xMin(), boxes[last].xMax()
    band_top = max(box.yMax() for box in boxes.values())
    rasterizer = [name for name in pins if name.startswith("rast_")]
    check(within(rasterizer, *span("cq0", "cq1"), 0), "rasterizer pins under the queue pair")
    spread = um(max(centre(name)[0] for name in rasterizer) - min(centre(name)[0] for name in rasterizer))
    check(spread >= 70.0, f"rasterizer pins spread over {spread:.1f} um")
    for bank, low in (("v0", 0), ("d1", 128), ("d2", 256)):
        read_bits = [f"ring_rd_rdata[{bit}]" for bit in range(low, low + 128)]
        check(within(read_bits, *span(bank + "a", bank + "b"), 0), f"read data of {bank} under its pair")
        attribute_bits = [f"attr_data[{bit}]" for bit in range(low, low + 128)]
        check(within(attribute_bits, *span(bank + "a", bank + "b"), 0), f"attributes for {bank} over its pair")
    launch = [name for name in pins if name.startswith(("launch_", "release_"))]
    check(within(launch, boxes["cq1"].xMax(), boxes["d1a"].xMin(), 0), "launch and release under ring control")
    pass_through = [name for name in pins if name.startswith("pt_")]
    check(within(pass_through, core.yMin(), band_top, 1), "pass-through pins at macro-band heights")
    straight = all(centre(f"pt_in[{bit}]")[1] == centre(f"pt_out[{bit}]")[1] for bit in range(272)
                   if centre(f"pt_in[{bit}]") and centre(f"pt_out[{bit}]"))
    check(straight, "each pass-through bit enters and leaves at one height")
    west_north = [name for name in pins if name.startswith(("reg_", "scan_")) or name in ("clk_reg", "rst_reg_n")]
    check(within(west_north, band_top, core.yMax(), 1), "register port and scan in the north part of the west edge")

# ROUTING LAYERS
db_tech = block.getTech()
lowest = db_tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
highest = db_tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
for name in ("signal_layers", "clock_layers"):
    levels = [db_tech.findLayer(layer).getRoutingLevel() for layer in setting(f"set {name}").split()]
    check(all(lowest <= level <= highest for level in levels), f"flow setting {name} {setting(f'set {name}')} "
          f"within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
pin_layers = {box.getTechLayer().getName() for box in pins.values() if box is not None}
check(all(lowest <= db_tech.findLayer(layer).getRoutingLevel() <= highest for layer in pin_layers),
      f"pin layers {sorted(pin_layers)} within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
# Via stacks leave short pads (DRCFILL) on the layers they cross. Anything longer than 2 um counts as a wire.
supply_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            pad = box.getWireShapeType() == "DRCFILL" and max(box.getDX(), box.getDY()) <= 2 * dbu
            if not box.isVia() and not pad:
                supply_layers.add(box.getTechLayer().getName())
check(supply_layers <= SUPPLY_WIRE_LAYERS and STRAP_LAYERS <= supply_layers,
      f"supply wires on {sorted(supply_layers)}: rails on M1 and M2, straps on M8 and M9 only")

# SCAN
# Timing repair may give a scan flop another threshold voltage, so the family counts and not the master.
scan_family = setting("set scan_flop").split("_")[0]
keep = [re.compile(pattern) for pattern in setting("join $scan_keep_patterns \\n").splitlines()]
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
scan = [inst for inst in flops if inst.getMaster().getName().split("_")[0] == scan_family]
plain = [inst for inst in flops if inst.getMaster().getName().split("_")[0] != scan_family]
stray = [inst.getName() for inst in plain if not any(pattern.search(inst.getName()) for pattern in keep)]
share = len(scan) / len(flops) if flops else 0.0
check(flops and not stray, f"scan flops {len(scan)} of {len(flops)} ({100 * share:.2f}%), plain ones only in reset "
      f"and clock-domain synchronizers ({len(stray)} others: {stray[:3]})")
for pattern in keep:
    check(any(pattern.search(inst.getName()) for inst in plain), f"plain flops match {pattern.pattern}")


def source_port(iterm):
    """The port that drives an input pin through buffers only, or None."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


unfed = [inst.getName() for inst in scan if source_port(inst.findITerm("SE")) != "scan_en"]
check(not unfed, f"every scan flop's SE is driven by scan_en through buffers ({len(unfed)} not)")

print(f"check_floorplan: {len(failures)} failures" if failures else "check_floorplan: all targets met")
sys.exit(1 if failures else 0)
