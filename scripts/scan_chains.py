import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="psu")
parser.add_argument("--report", help="the flow's chain report, which the traced chains must match")
parser.add_argument("--include", required=True, help="SystemVerilog include with the chain parameters")
parser.add_argument("--order", required=True, help="traced chain order, one flop a line")
arguments = parser.parse_args()

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
CLOCKS = ("clk_core", "clk_reg")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit(f"scan_chains: {message}")


# TOKENS
text = Path(arguments.netlist).read_text()
tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
position = 0


def take(expected=None):
    global position
    token = tokens[position]
    if expected is not None and token != expected:
        fail(f"expected '{expected}' but read '{token}' near token {position} of {arguments.netlist}")
    position += 1
    return token


def name(token):
    return token[1:] if token.startswith("\\") else token


# EXPRESSIONS
# Every expression becomes a list of single-bit net names, most significant first.
widths = {}


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit.lower()}" for bit in bits]


def bit_name(base, index):
    return f"{base}[{index}]" if base in widths else base


def expression():
    token = take()
    if token == "{":
        bits = []
        while True:
            bits.extend(expression())
            separator = take()
            if separator == "}":
                return bits
            if separator != ",":
                fail(f"unexpected '{separator}' in a concatenation")
    if "'" in token:
        return constant_bits(token)
    base = name(token)
    if tokens[position] == "[":
        take("[")
        high = int(take())
        low = high
        if tokens[position] == ":":
            take(":")
            low = int(take())
        take("]")
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if base in widths:
        high, low = widths[base]
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    return [base]


# MODULE
while position < len(tokens) and not (tokens[position] == "module" and name(tokens[position + 1]) == arguments.top):
    position += 1
if position >= len(tokens):
    fail(f"no module {arguments.top} in {arguments.netlist}")
take("module")
take()
while take() != ";":
    pass

directions = {}
aliases = []
instances = []
while True:
    keyword = take()
    if keyword == "endmodule":
        break
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
        rng = None
        if tokens[position] == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            rng = (high, low)
        while True:
            declared = name(take())
            if rng is not None:
                widths[declared] = rng
            if keyword in ("input", "output", "inout"):
                directions[declared] = keyword
            separator = take()
            if separator == ";":
                break
        continue
    if keyword == "assign":
        left = expression()
        take("=")
        right = expression()
        take(";")
        if len(left) != len(right):
            fail(f"assign of {len(right)} bits to {len(left)}")
        aliases.extend(zip(left, right))
        continue
    cell = name(keyword)
    if tokens[position] == "#":
        fail(f"parameterized instance of {cell} is not expected in a flat netlist")
    instance = name(take())
    take("(")
    pins = {}
    while tokens[position] != ")":
        take(".")
        pin = take()
        take("(")
        bits = [] if tokens[position] == ")" else expression()
        take(")")
        if len(bits) == 1:
            pins[pin] = bits[0]
        for bit_index, bit in enumerate(reversed(bits) if len(bits) > 1 else []):
            pins[f"{pin}[{bit_index}]"] = bit
        if tokens[position] == ",":
            take(",")
    take(")")
    take(";")
    instances.append((cell, instance, pins))

# NETS
# Assigns join nets, so every name is reduced to one representative.
parent = {}


def find(net):
    while parent.get(net, net) != net:
        parent[net] = parent.get(parent[net], parent[net])
        net = parent[net]
    return net


for left, right in aliases:
    a, b = find(left), find(right)
    if a != b:
        if b.startswith("1'b"):
            a, b = b, a
        parent[b] = a

loads = defaultdict(list)
drivers = defaultdict(list)
for cell, instance, pins in instances:
    for pin, net in pins.items():
        net = find(net)
        pins[pin] = net
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            drivers[net].append((cell, instance, pin))
        else:
            loads[net].append((cell, instance, pin))
port_bits = {}
input_ports = {}
output_ports = defaultdict(list)
for port, direction in directions.items():
    bits = [f"{port}[{index}]" for index in range(widths[port][1], widths[port][0] + 1)] if port in widths else [port]
    for bit in bits:
        port_bits[bit] = (direction, find(bit))
        if direction == "input":
            input_ports[find(bit)] = bit
        else:
            output_ports[find(bit)].append(bit)


def kind(cell):
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("SDF"):
        return "scan"
    return "other"


cells = {instance: (cell, pins) for cell, instance, pins in instances}


# CLOCKS
# A flop's clock is followed back through clock gates, buffers and inverters to a clock port.
def clock_source(instance):
    cell, pins = cells[instance]
    net = pins.get("CLK")
    inversions = 0
    for _ in range(200):
        if net is None:
            return None, 0
        if net in input_ports:
            return input_ports[net], inversions
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None, 0
        cell, driver, pin = sources[0]
        driver_pins = cells[driver][1]
        if cell.startswith("ICG"):
            net = driver_pins.get("CLK")
        elif kind(cell) in ("buffer", "inverter"):
            inversions += kind(cell) == "inverter"
            net = driver_pins.get("A")
        else:
            return None, 0
    return None, 0


# CHAINS
# From each scan input the path runs through buffers and inverters to exactly one scan flop's SI pin or
# to the chain's own scan output. Other loads on the way are the flops' functional fanout.
def next_stage(net):
    found = []
    inversions = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for port in output_ports.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions[current]))
        for cell, instance, pin in loads.get(current, []):
            if kind(cell) == "scan" and pin == "SI":
                found.append(("flop", instance, inversions[current]))
            elif kind(cell) in ("buffer", "inverter") and pin == "A":
                output = cells[instance][1].get("Y")
                if output is not None and output not in inversions:
                    inversions[output] = inversions[current] + (kind(cell) == "inverter")
                    queue.append(output)
    return found


scan_ports = sorted((port for port in port_bits if port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
if not scan_ports:
    fail("no scan_in port")
chains = []
for port in scan_ports:
    index = int(port[8:-1])
    net = port_bits[port][1]
    flops = []
    inversions = 0
    seen = set()
    while True:
        found = next_stage(net)
        if len(found) != 1:
            where = flops[-1] if flops else port
            if not found:
                fail(f"chain {index} stops after {where} ({len(flops)} flops) without reaching scan_out[{index}]")
            fail(f"chain {index} forks after {where}: " + ", ".join(f"{what} {item}" for what, item, _ in found))
        what, item, path_inversions = found[0]
        inversions += path_inversions
        if what == "port":
            if item != f"scan_out[{index}]":
                fail(f"chain {index} ends at {item}")
            break
        if item in seen:
            fail(f"chain {index} loops at {item}")
        seen.add(item)
        flops.append(item)
        inversions += 1
        net = cells[item][1].get("QN")
    if not flops:
        fail(f"chain {index} has no flop")
    domains = set()
    for flop in flops:
        source, clock_inversions = clock_source(flop)
        if source not in CLOCKS:
            fail(f"chain {index}: the clock of {flop} does not trace back to {' or '.join(CLOCKS)}")
        if clock_inversions % 2:
            fail(f"chain {index}: {flop} is clocked on the falling edge")
        domains.add(source)
    if len(domains) != 1:
        fail(f"chain {index} mixes {' and '.join(sorted(domains))}")
    chains.append((index, flops, inversions, domains.pop()))

chained = {flop for _, flops, _, _ in chains for flop in flops}
unchained = sorted(instance for cell, instance, _ in instances if kind(cell) == "scan" and instance not in chained)
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")

# REPORT
# Every chain must hold the flops that the flow's report lists, in its order. The database escapes the
# brackets in its names, and the netlist does not.
if arguments.report:
    if not Path(arguments.report).is_file():
        fail(f"no chain report at {arguments.report}")
    listed = defaultdict(list)
    headers = {}
    for line in Path(arguments.report).read_text().splitlines():
        header = re.match(r"chain (\d+) (\w+) length (\d+) ", line)
        entry = re.match(r"(\d+) (\d+) (\S+) [-\d.]+ [-\d.]+$", line)
        if header:
            headers[int(header.group(1))] = (header.group(2), int(header.group(3)))
        elif entry:
            listed[int(entry.group(1))].append(entry.group(3).replace("\\", ""))
        elif line.strip():
            fail(f"unparsed line in {arguments.report}: {line}")
    if sorted(headers) != [index for index, _, _, _ in chains]:
        fail(f"the report lists chains {sorted(headers)}, the netlist has {len(chains)}")
    for index, flops, _, domain in chains:
        report_domain, report_length = headers[index]
        if (report_domain, report_length) != (domain, len(flops)) or listed[index] != flops:
            differ = next((position for position, (a, b) in enumerate(zip(listed[index], flops)) if a != b),
                          min(len(listed[index]), len(flops)))
            fail(f"chain {index} differs from the report at position {differ}: netlist {domain} {len(flops)} "
                 f"flops, report {report_domain} {report_length}")

# OUTPUT
count = len(chains)
lines = [f"// Generated by scripts/scan_chains.py from {arguments.netlist}.",
         f"localparam int CHAIN_COUNT = {count};",
         "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(f)) for _, f, _, _ in chains) + "};",
         "localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(str(i % 2) for _, _, i, _ in chains) + "};",
         "localparam bit CHAIN_ON_REG_CLOCK [CHAIN_COUNT] = '{"
         + ", ".join(str(int(d == "clk_reg")) for _, _, _, d in chains) + "};",
         ""]
Path(arguments.include).write_text("\n".join(lines))
with open(arguments.order, "w") as order:
    for index, flops, _, _ in chains:
        for position, flop in enumerate(flops):
            order.write(f"{index} {position} {flop}\n")
for index, flops, inversions, domain in chains:
    print(f"chain {index}: {domain}, {len(flops)} flops, {inversions} inversions")
print(f"scan_chains: {len(chained)} scan flops on {count} chains"
      + (f", matching {arguments.report}" if arguments.report else ""))
