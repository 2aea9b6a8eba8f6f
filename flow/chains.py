import os
import sys

import odb
from openroad import Design, Tech

scripts = os.path.dirname(os.path.abspath(__file__))
flow_dir = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
if design.evalTclString(f"catch {{source {scripts}/settings.tcl}} message") != "0":
    sys.exit(f"chains: flow/settings.tcl: {design.evalTclString('set message')}")
design.readDb(f"{flow_dir}/7_tree.odb")
block = design.getBlock()
scan_master = design.evalTclString("set scan_flop")
chain_count = int(design.evalTclString("set scan_chains"))
register_chain = int(design.evalTclString("set scan_register_chain"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(flop):
    """Follows the clock pin back through clock gates and buffers to the clock port."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
        if len(clock_inputs) != 1:
            return None
        net = clock_inputs[0].getNet()
    return None


def port_net(name, direction):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"chains: no port {name}")
    net = bterm.getNet()
    if direction == "INPUT" and net is not None:
        # An input buffer from buffer_ports drives the chain; an unread port has none.
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            output = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0]
            return output.getNet()
    return net


# DOMAINS
flops = {"clk_core": [], "clk_reg": []}
for inst in block.getInsts():
    if inst.getMaster().getName() != scan_master:
        continue
    port = clock_port(inst)
    if port not in flops:
        sys.exit(f"chains: {inst.getName()} is clocked from {port}, not a known clock port")
    flops[port].append(inst)

# ORDER
# The chains are stitched after the clock tree, so that neighbours in a chain share a leaf of the tree where they
# can, and the shift paths need few hold buffers. The scan ports sit on the west edge, so each chain covers one
# horizontal band of the core and runs east along its lower half and back west along its upper half, leaf by leaf.
def centre(insts):
    return (sum(inst.getLocation()[0] for inst in insts) / len(insts),
            sum(inst.getLocation()[1] for inst in insts) / len(insts))


def leaves(insts):
    found = {}
    for inst in insts:
        found.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    return [(centre(members), sorted(members, key=lambda inst: inst.getLocation())) for members in found.values()]


def snake(groups):
    groups = sorted(groups, key=lambda group: group[0][1])
    count = sum(len(members) for _, members in groups)
    lower, upper, taken = [], [], 0
    for group in groups:
        (lower if taken < count / 2 else upper).append(group)
        taken += len(group[1])
    lower.sort(key=lambda group: group[0][0])
    upper.sort(key=lambda group: -group[0][0])
    return [inst for _, members in lower + upper for inst in members]


core_chains = chain_count - 1
core_groups = sorted(leaves(flops["clk_core"]), key=lambda group: group[0][1])
total = len(flops["clk_core"])
chains = [[] for _ in range(core_chains)]
taken = 0
for group in core_groups:
    index = min(core_chains - 1, taken * core_chains // total)
    chains[index].append(group)
    taken += len(group[1])
chains = [snake(groups) for groups in chains]
chains.insert(register_chain, snake(leaves(flops["clk_reg"])))

# STITCH
for index, chain in enumerate(chains):
    if not chain:
        sys.exit(f"chains: chain {index} is empty")
    source = port_net(f"scan_in[{index}]", "INPUT")
    if source is None:
        source = odb.dbNet_create(block, f"scan_in_{index}")
        block.findBTerm(f"scan_in[{index}]").connect(source)
    for flop in chain:
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(source)
        source = flop.findITerm("QN").getNet()
        if source is None:
            source = odb.dbNet_create(block, f"{flop.getName()}_scan_out")
            flop.findITerm("QN").connect(source)

    # The RTL ties scan_out low. The tie cell and its net go, and the port takes the last flop's output.
    output = block.findBTerm(f"scan_out[{index}]")
    old = output.getNet()
    output.disconnect()
    if old is not None:
        others = [iterm for iterm in old.getITerms() if not iterm.isOutputSignal()]
        tie = driver(old)
        if not others and not old.getBTerms():
            if tie is not None and tie.getInst().getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(tie.getInst())
            odb.dbNet_destroy(old)
    output.connect(source)

# OUTPUT PORT BUFFERS
# Each scan_out port gets a buffer of its own before it, as buffer_ports in gpl.tcl gave every other output, and the
# clock tree stage's legalization places it (flow/port_buffers.tcl).
if design.evalTclString(f"catch {{source {scripts}/port_buffers.tcl; buffer_output_ports}} message") != "0":
    sys.exit(f"chains: flow/port_buffers.tcl: {design.evalTclString('set message')}")
print(f"output port buffers added: {design.evalTclString('set message')}")

# REPORT
report_path = f"{flow_dir}/reports/8_chains.txt"
os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as report:
    for index, chain in enumerate(chains):
        domain = "clk_reg" if index == register_chain else "clk_core"
        report.write(f"chain {index} {domain} length {len(chain)} scan_in[{index}] -> scan_out[{index}]\n")
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            x, y = flop.getLocation()
            report.write(f"{index} {position} {flop.getName()} {x / 1000:.3f} {y / 1000:.3f}\n")
for index, chain in enumerate(chains):
    print(f"chain {index}: {len(chain)} flops")

design.writeDb(f"{flow_dir}/8_chains.odb")
