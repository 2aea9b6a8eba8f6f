import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

units = ["u_ring", "u_depth", "u_setup", "g_lane", "u_queue", "u_regs", "u_reg_port", "u_input", "u_broadcast",
         "u_passthrough", "u_stall"]

with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        box = inst.getBBox()
        if master.isBlock():
            unit = "macro"
        else:
            name = inst.getName()
            unit = next((u for u in units if name.startswith(u)), "logic")
            if unit == "u_reg_port":
                unit = "u_regs"
        out.write(f"{unit} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
