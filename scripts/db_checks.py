import os
import re
import sys

from openroad import Design, Tech

flow = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow")
sys.path.insert(0, flow)
from macros import find_roles  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("usage: db_checks.py FINAL.odb")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"db_checks: no database {sys.argv[1]}")

# TARGETS
SLVT_SHARE = 0.28
BUS_WIDTH = 272
PAD_LENGTH = 2.0                   # um, the landing pads that via stacks leave on the layers they cross
PIN_LAYERS = [
    (r"pt_(in|out)\[\d+\]", "pass_through"),
    (r"prim_.*|attr_.*|clk_core|rst_core_n|rast_.*|ring_rd_.*|launch_.*|release_.*", "horizontal_edge"),
    (r"reg_.*|clk_reg|rst_reg_n|scan_.*|test_mode", "vertical_edge"),
]
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {flow}/settings.tcl}} message") != "0":
    sys.exit(f"db_checks: flow/settings.tcl: {design.evalTclString('set message')}")
setting = design.evalTclString
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"db_checks: {sys.argv[1]} holds no block")
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


# SLVT SHARE
# Taps, end caps and fillers carry no logic and are left out, so that they cannot dilute the share.
vt_counts = {"L": 0, "SL": 0, "R": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(("FILLER", "DECAP")):
        continue
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
    if match and match.group(1) in vt_counts:
        vt_counts[match.group(1)] += 1
    else:
        unknown.append(master.getName())
cells = sum(vt_counts.values()) + len(unknown)
check(not unknown, f"every standard cell is LVT, SLVT or RVT ({len(unknown)} others: {sorted(set(unknown))[:3]})")
share = vt_counts["SL"] / cells if cells else 1.0
check(cells > 0 and share <= SLVT_SHARE,
      f"SLVT {vt_counts['SL']} of {cells} standard cells, {100 * share:.2f}% (at most {100 * SLVT_SHARE:.0f}%)")

# MACRO PINS FACING THEIR CHANNELS
try:
    roles = find_roles(block)
except ValueError as error:
    roles = {}
    check(False, f"macro roles: {error}")
for west, east in (("cq0", "cq1"), ("d1a", "d1b"), ("v0a", "v0b"), ("d2a", "d2b")):
    if west not in roles or east not in roles:
        continue
    for role, side in ((west, "east"), (east, "west")):
        inst = roles[role]
        box = inst.getBBox()
        middle = (box.xMin() + box.xMax()) // 2
        pins = [iterm.getAvgXY() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        facing = [pin for pin in pins if pin[0] and (pin[1] > middle) == (side == "east")]
        unrotated = inst.getOrient() in ("R0", "MY", "MX", "R180")
        check(pins and len(facing) == len(pins) and unrotated,
              f"{role} ({inst.getOrient()}) has {len(facing)} of {len(pins)} signal pins on its {side} side, "
              f"facing the channel")

# PIN LAYERS AND SPACING
# Pins sit on tracks with a free track between any two, so two pins of one edge and layer are two pitches apart.
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pins[bterm.getName()] = shapes[0] if len(shapes) == 1 else None
check(pins and all(box is not None for box in pins.values()),
      f"{len(pins)} signal ports, each with one pin shape")
wrong_layer = []
for name, box in pins.items():
    wanted = [setting(f"set pin_layer_{key}") for pattern, key in PIN_LAYERS if re.fullmatch(pattern, name)]
    if box is None or len(wanted) != 1 or box.getTechLayer().getName() != wanted[0]:
        wrong_layer.append(f"{name} on {box.getTechLayer().getName() if box else 'nothing'}")
check(not wrong_layer, f"pin layers by interface ({len(wrong_layer)} wrong: {wrong_layer[:4]})")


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


edge_pins = {}
for name, box in pins.items():
    if box is None:
        continue
    edge = edge_of(box)
    along = (box.xMin() + box.xMax()) // 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) // 2
    edge_pins.setdefault((edge, box.getTechLayer().getName()), []).append((along, name))
crowded = []
for (edge, layer), entries in sorted(edge_pins.items()):
    pitch = db_tech.findLayer(layer).getPitch()
    entries.sort()
    crowded += [f"{a[1]} and {b[1]} ({um(b[0] - a[0]):.3f} um on {layer})" for a, b in zip(entries, entries[1:])
                if b[0] - a[0] < 2 * pitch]
check(not crowded, f"a free track between any two pins of an edge ({len(crowded)} pairs closer: {crowded[:3]})")

# SUPPLY WIRES
# Power on M8 and M9 only is read as follows. The grid's straps, which carry power across the block, are STRIPE
# shapes of each layer's strap width on M8 and M9 in each layer's own direction. The M1 and M2 shapes are the cells' row
# rails (FOLLOWPIN, the rail width, along a row edge). The via stacks from M9 down to the rails and to the macros'
# M4 bars leave only vias and landing pads no longer than PAD_LENGTH on the layers between. Nothing else is allowed.
rail_layers = setting("set rail_layers").split()
strap_layers = setting("set strap_layers").split()
rail_width = round(float(setting("set rail_width")) * dbu)
strap_widths = {strap_layers[0]: round(float(setting("set lower_strap_width")) * dbu),
                strap_layers[1]: round(float(setting("set upper_strap_width")) * dbu)}
row_edges = {row.getOrigin()[1] + offset for row in block.getRows() for offset in (0, row.getSite().getHeight())}
top_level = db_tech.findLayer(strap_layers[-1]).getRoutingLevel()
counts = {"rail": 0, "strap": 0, "pad": 0, "via": 0}
stray = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                counts["via"] += 1
                continue
            layer = box.getTechLayer()
            kind = box.getWireShapeType()
            horizontal = box.getDX() >= box.getDY()
            width = min(box.getDX(), box.getDY())
            middle = (box.yMin() + box.yMax()) // 2
            if layer.getName() in rail_layers and kind == "FOLLOWPIN" and horizontal and width == rail_width \
                    and middle in row_edges:
                counts["rail"] += 1
            elif layer.getName() in strap_layers and kind == "STRIPE" and width == strap_widths[layer.getName()] \
                    and horizontal == (layer.getDirection() == "HORIZONTAL"):
                counts["strap"] += 1
            elif kind == "DRCFILL" and max(box.getDX(), box.getDY()) <= PAD_LENGTH * dbu \
                    and 0 < layer.getRoutingLevel() <= top_level:
                counts["pad"] += 1
            else:
                stray.append(f"{net.getName()} {kind} on {layer.getName()} {um(box.getDX()):.3f} x "
                             f"{um(box.getDY()):.3f} um at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
check(counts["rail"] > 0 and counts["strap"] > 0 and not stray,
      f"supply wires: {counts['rail']} rails on {'/'.join(rail_layers)}, {counts['strap']} straps on "
      f"{'/'.join(strap_layers)}, {counts['pad']} via-stack pads, {len(stray)} others {stray[:3]}")
for layer in strap_layers:
    present = any(box.getTechLayer().getName() == layer and box.getWireShapeType() == "STRIPE"
                  for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                  for swire in net.getSWires() for box in swire.getWires() if not box.isVia())
    check(present, f"straps present on {layer}")


# PASS-THROUGH
def is_buffer(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
              and mterm.getIoType() == "INPUT"]
    return bool(BUFFER.match(master.getName())) and len(inputs) == 1


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def loads(net):
    """The cell input pins and ports that a net reaches through buffers and inverters only."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        found += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst) and output_of(inst) is not None:
                pending.append(output_of(inst).getNet())
            else:
                found.append(iterm)
    return found


def source(iterm):
    """The port or cell output pin that drives an input pin through buffers and inverters only."""
    net = iterm.getNet()
    for _ in range(256):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return drivers[0]
        net = [term for term in inst.getITerms() if term.isInputSignal()][0].getNet()
    return None


def flop_data(load):
    return not isinstance(load, str) and load.getInst().getMaster().isSequential() \
        and load.getMTerm().getName() == "D"


def scan_input(load):
    """A scan input, or the scan_out port that ends a chain: test loads that the pass-through may drive."""
    if isinstance(load, str):
        return re.fullmatch(r"scan_out\[\d+\]", load) is not None
    return load.getInst().getMaster().isSequential() and load.getMTerm().getName() == "SI"


def name_of(load):
    return load if isinstance(load, str) else f"{load.getInst().getName()}/{load.getMTerm().getName()}"


entering = sorted(int(re.search(r"\d+", bterm.getName()).group()) for bterm in block.getBTerms()
                  if re.fullmatch(r"pt_in\[\d+\]", bterm.getName()))
leaving = sorted(int(re.search(r"\d+", bterm.getName()).group()) for bterm in block.getBTerms()
                 if re.fullmatch(r"pt_out\[\d+\]", bterm.getName()))
check(entering == list(range(BUS_WIDTH)) and leaving == list(range(BUS_WIDTH)),
      f"pass-through ports pt_in[{BUS_WIDTH - 1}:0] and pt_out[{BUS_WIDTH - 1}:0] ({len(entering)} and "
      f"{len(leaving)} found)")
stages = {}
broken = []
for bit in entering:
    port = block.findBTerm(f"pt_in[{bit}]")
    first = [load for load in loads(port.getNet()) if not scan_input(load)]
    if len(first) != 1 or not flop_data(first[0]):
        broken.append(f"pt_in[{bit}] reaches {[name_of(load) for load in first][:3]}")
        continue
    east = first[0].getInst()
    second = [load for load in loads(output_of(east).getNet()) if not scan_input(load)]
    if len(second) != 1 or not flop_data(second[0]):
        broken.append(f"{east.getName()} reaches {[name_of(load) for load in second][:3]}")
        continue
    west = second[0].getInst()
    last = [load for load in loads(output_of(west).getNet()) if not scan_input(load)]
    if last != [f"pt_out[{bit}]"]:
        broken.append(f"{west.getName()} reaches {[name_of(load) for load in last][:3]}")
        continue
    clocks = [source(flop.findITerm("CLK")) for flop in (east, west)]
    if clocks != ["clk_core", "clk_core"]:
        broken.append(f"pt_in[{bit}] stages clocked from {[name_of(clock) if clock else None for clock in clocks]}")
        continue
    stages[bit] = (east, west)
flops = [flop.getName() for pair in stages.values() for flop in pair]
check(entering and not broken and len(set(flops)) == 2 * len(entering),
      f"each pass-through bit runs through exactly two clk_core flops to its own pt_out, through buffers and "
      f"inverters only ({len(stages)} of {len(entering)} bits, {len(set(flops))} distinct flops, {len(broken)} "
      f"broken: {broken[:2]})")

# The east strip holds stage 1 and the west strip stage 2, both within the macro band's height.
if stages and {"cq0", "d2b"} <= roles.keys():
    band_top = max(inst.getBBox().yMax() for inst in roles.values())
    strips = {
        "east": (roles["d2b"].getBBox().xMax(), core.xMax()),
        "west": (core.xMin(), roles["cq0"].getBBox().xMin()),
    }
    for index, (strip, stage) in enumerate((("east", "stage 1"), ("west", "stage 2"))):
        low, high = strips[strip]
        outside = []
        reach = 0
        for bit, pair in stages.items():
            box = pair[index].getBBox()
            if not (low <= box.xMin() and box.xMax() <= high and core.yMin() <= box.yMin() and box.yMax() <= band_top):
                outside.append(pair[index].getName())
            pin = pins[f"pt_{'in' if index == 0 else 'out'}[{bit}]"]
            reach = max(reach, abs(pin.xMin() - box.xMin()) + abs(pin.yMin() - box.yMin()))
        check(not outside, f"pass-through {stage} in the {strip} strip, x {um(low):.2f} to {um(high):.2f} um and "
              f"below {um(band_top):.2f} um ({len(outside)} of {len(stages)} outside: {outside[:2]}), at most "
              f"{um(reach):.1f} um from its pin")
else:
    check(False, "pass-through placement: no stages or no macros to measure the strips from")

print(f"db_checks: {len(failures)} failures" if failures else "db_checks: all targets met")
sys.exit(1 if failures else 0)
