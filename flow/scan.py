import os
import re
import sys

import odb
from openroad import Design, Tech

scripts = os.path.dirname(os.path.abspath(__file__))
flow_dir = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {scripts}/settings.tcl}} message") != "0":
    sys.exit(f"scan: flow/settings.tcl: {design.evalTclString('set message')}")
design.readDb(f"{flow_dir}/3_pdn.odb")

block = design.getBlock()
plain = design.evalTclString("set plain_flop")
scan = block.getDataBase().findMaster(design.evalTclString("set scan_flop"))
keep = [re.compile(pattern) for pattern in design.evalTclString("join $scan_keep_patterns \\n").splitlines()]
scan_enable = block.findNet("scan_en")
if scan is None or scan_enable is None:
    sys.exit("scan: the scan flop or the scan_en net is missing")

# SWAP
# SDFH has the D, CLK and QN pins of DFFHQN and two more, so each flop is rebuilt under its own name with the same
# connections. SE joins scan_en at once. Until the chains are stitched, SI shares the D net, which leaves the
# function unchanged and keeps every SI pin a timed endpoint.
swapped = 0
kept = {pattern.pattern: [] for pattern in keep}
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    reasons = [pattern.pattern for pattern in keep if pattern.search(inst.getName())]
    if reasons and master.startswith("DFF"):
        kept[reasons[0]].append(f"{inst.getName()} ({master})")
    if reasons or master != plain:
        continue
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_enable)
    if nets["D"] is not None:
        flop.findITerm("SI").connect(nets["D"])
    swapped += 1
design.evalTclString("global_connect")

for pattern, names in kept.items():
    if not names:
        sys.exit(f"scan: no flop matches the plain-flop pattern {pattern}")
    print(f"kept plain ({pattern}): {len(names)}")
    for name in sorted(names):
        print(f"  {name}")
print(f"swapped {swapped} flops to {scan.getName()}")

design.writeDb(f"{flow_dir}/4_scan.odb")
