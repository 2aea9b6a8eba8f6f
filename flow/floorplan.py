import os
import sys

from openroad import Design, Tech

scripts = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, scripts)
from macros import ROLES, find_roles, plain  # noqa: E402

flow_dir = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {scripts}/settings.tcl}} message") != "0":
    sys.exit(f"floorplan: flow/settings.tcl: {design.evalTclString('set message')}")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


# LIBRARIES AND NETLIST
tech.readLef(setting("tech_lef"))
for lef in setting("cell_lefs").split() + setting("macro_lefs").split():
    tech.readLef(lef)
design.readVerilog(f"{flow_dir}/1_synth.v")
design.link("psu")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid):
    return round(value / grid) * grid


# OUTLINE
# The outline was fixed at RTL freeze from the synthesized cells and macros at the starting utilization, so that
# no RTL fix or ECO moves it.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu**2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2
core_width = number("core_width")
core_height = number("core_height")
margin = number("core_margin")
x_grid = 0.432                      # sites (0.054) and M5 tracks (0.048) both divide it
utilization = (cell_area + macro_area) / (core_width * core_height)
print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um, "
      f"utilization {100 * utilization:.2f}%")

design.evalTclString(
    f"initialize_floorplan -site {setting('site')}"
    f" -die_area {{0 0 {core_width + 2 * margin:.3f} {core_height + 2 * margin:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {core_width + margin:.3f} {core_height + margin:.3f}}}")
design.evalTclString(f"source {setting('platform')}/openRoad/make_tracks.tcl")

# MACRO ROLES
try:
    found = find_roles(block)
except ValueError as error:
    sys.exit(f"floorplan: {error}")

queue_width = found["cq0"].getMaster().getWidth() / dbu
ring_width = found["d1a"].getMaster().getWidth() / dbu

# SOUTH BAND
# West to east: west strip, queue pair, ring control column, ring pairs d1, v0 and d2 with their backs abutting,
# east strip. The strips and the ring control column have fixed widths, and the four channels share what is left.
ring_control = number("ring_control_width")
west_strip = number("strip_minimum")
east_strip = number("strip_minimum")
channel = (core_width - 2 * queue_width - 6 * ring_width - ring_control - west_strip - east_strip) / 4
if channel < number("channel_minimum"):
    sys.exit(f"floorplan: channels of {channel:.2f} um are too narrow")
print(f"west strip {west_strip:.2f} um, ring control "
      f"{ring_control:.2f} um, east strip {east_strip:.2f} um, channels {channel:.3f} um")

x = margin + west_strip
plan = []
plan.append(("cq0", x))
plan.append(("cq1", x + queue_width + channel))
x += 2 * queue_width + channel + ring_control
for bank in ("d1", "v0", "d2"):
    plan.append((bank + "a", x))
    plan.append((bank + "b", x + ring_width + channel))
    x += 2 * ring_width + channel

for role, left in plan:
    inst = found[role]
    orient = ROLES[role][2]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(left), to_dbu(margin))
    box = inst.getBBox()
    inst.setLocation(2 * to_dbu(left) - box.xMin(), 2 * to_dbu(margin) - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{role} {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

# ROWS AND TAPS
halo = number("macro_halo")
design.evalTclString(
    f"tapcell -distance {number('tap_distance')} -tapcell_master {setting('tap_cell')}"
    f" -endcap_master {setting('tap_cell')} -halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(f"{flow_dir}/2_1_floorplan.odb")
