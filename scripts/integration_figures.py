import argparse
import decimal
import fnmatch
import json
import os
import re
import sys

CLOCKS = ("clk_core", "clk_reg")
CORNERS = ("SS", "FF")
RAILS = ("VDD", "VSS")
BUMPS = 18                                   # feed points of each rail in the notes' Supply section
CHECKS = ("input setup", "input hold", "clock to output, setup", "clock to output, hold")

# rows of the notes' pin table
PIN_ROWS = (
    ("prim_data", "prim_valid", "prim_ready"),
    ("attr_data", "attr_valid", "attr_ready"),
    ("clk_core", "rst_core_n"),
    ("rast_data", "rast_last", "rast_valid", "rast_ready"),
    ("launch_*", "release_*"),
    ("ring_rd_rdata",),
    ("ring_rd_addr", "ring_rd_valid", "ring_rd_ready", "ring_rd_rvalid"),
    ("pt_in",),
    ("pt_out",),
    ("clk_reg", "reg_*", "rst_reg_n"),
    ("scan_en", "scan_in", "scan_out", "test_mode"),
)

# budget table rows by SDC section
INTERFACES = (
    ("distributor", "CLK_CORE: DISTRIBUTOR"),
    ("rasterizer", "CLK_CORE: RASTERIZER"),
    ("ring read", "CLK_CORE: RING READ"),
    ("launch and release", "CLK_CORE: LAUNCH AND RELEASE"),
    ("pass-through", "CLK_CORE: PASS-THROUGH"),
    ("register port", "CLK_REG: REGISTER PORT"),
)

# view table rows by logged step
VIEW_STEPS = (
    ("psu.lef, psu.v, psu_pg.v", ("abstract",)),
    ("psu.gds", ("gds",)),
    ("psu_ss.spef, psu_ff.spef", ("spef",)),
    ("psu_ss.lib, psu_ff.lib", ("liberty_ss", "liberty_ff")),
    ("psu_func.sdc, psu_shift.sdc", ("source_func_ss", "source_func_ff")),
    ("model check", tuple(f"{kind}_func_{corner}" for kind in ("nderate", "model", "modelnd") for corner in ("ss", "ff"))
     + tuple(f"handoff_{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "ff"))
     + tuple(f"source_shift_{corner}" for corner in ("ss", "ff"))),
)

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="the flow's folder (reports/)")
parser.add_argument("--views", required=True, help="the hand-off views' folder (reports/, work/, logs/)")
parser.add_argument("--signoff", required=True, help="the sign-off command's folder of the block (report.json)")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read(path, whole_lines=True):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        fail(f"{path} is empty")
    # A copy cut short mid-line can still look like a shorter number, so a report must end with its newline.
    if whole_lines and not text.endswith("\n"):
        fail(f"{path} ends inside a line: {text.splitlines()[-1]!r}")
    return text


def search(pattern, text, path, what):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        fail(f"{path}: no {what}")
    return found


def group(text, start, path):
    opening = text.find("{", start)
    if opening < 0:
        fail(f"{path}: no group after offset {start}")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail(f"{path}: group at offset {start} is not closed")


def span(values):
    low, high = min(values), max(values)
    return f"{low:.0f} s" if round(low) == round(high) else f"{low:.0f} to {high:.0f} s"


def whole(value):
    rounded = int(decimal.Decimal(repr(value)).quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP))
    return f"{rounded:+d}"


def extent(values, unit=""):
    return f"{min(values):,}{unit}" if min(values) == max(values) else f"{min(values):,} to {max(values):,}{unit}"


def section(title):
    print()
    print(title)
    print("-" * len(title))


views_reports = os.path.join(arguments.views, "reports")
views_work = os.path.join(arguments.views, "work")

# PIN REPORT
pins_path = os.path.join(views_reports, "pins.txt")
pins_text = read(pins_path)
outline = search(r"^Outline ([\d.]+) x ([\d.]+) um, (\d+) pins$", pins_text, pins_path, "outline line")
ports = {}
supplies = []
obstructions = []
part = None
for number, line in enumerate(pins_text.splitlines(), 1):
    words = line.split()
    if not words or line.startswith("Outline"):
        continue
    if words[0] == "edge":
        part = "ports"
        continue
    if words[0] == "supply":
        part = "supplies"
        continue
    if words[0] == "obstruction":
        found = re.fullmatch(r"obstruction (\S+)\s+(\d+) rectangles(, whole outline)?", line.strip())
        if not found:
            fail(f"{pins_path}:{number}: cannot read {line.strip()!r}")
        obstructions.append((found[1], int(found[2]), bool(found[3])))
        continue
    if words[0] == "FAIL":
        fail(f"{pins_path}:{number}: the pin report fails: {line.strip()}")
    if part == "ports":
        found = re.fullmatch(r"(north|south|east|west)\s+(\S+)\s+(\S+)\s+(input|output|inout)\s+(\d+)\s+([\d.]+)\s+([\d.]+)",
                             line.strip())
        if not found:
            fail(f"{pins_path}:{number}: cannot read {line.strip()!r}")
        ports[found[3]] = (found[1], found[2], float(found[6]), float(found[7]))
    elif part == "supplies":
        found = re.fullmatch(r"(\S+)\s+(M\d+)\s+(\d+)\s+([\d./]+)\s+(\S+)", line.strip())
        if not found:
            fail(f"{pins_path}:{number}: cannot read {line.strip()!r}")
        supplies.append((found[1], found[2], int(found[3]), found[4], found[5]))
    else:
        fail(f"{pins_path}:{number}: line outside the report's tables: {line.strip()!r}")
if not ports:
    fail(f"{pins_path}: no signal pin table")
if not supplies:
    fail(f"{pins_path}: no supply pin table")
if not obstructions:
    fail(f"{pins_path}: no obstruction lines")

# GDS REPORT
gds_path = os.path.join(views_reports, "gds.txt")
gds_text = read(gds_path)
references = {}
for number, line in enumerate(gds_text.splitlines(), 1):
    if not line.startswith("VIEWS"):
        continue
    if "FAIL" in line:
        fail(f"{gds_path}:{number}: the GDS report fails: {line.strip()}")
    found = re.fullmatch(r"VIEWS (\S+): (\d+) instances, reference only \(no layout in the kit\)", line.strip())
    if found:
        references[found[1]] = int(found[2])
    elif not re.fullmatch(r"VIEWS \S+: \d+ cell instances of \d+ masters and \d+ vias, [\d.]+ x [\d.]+ um",
                          line.strip()):
        fail(f"{gds_path}:{number}: cannot read {line.strip()!r}")
for macro in ("fakeram_256x128", "fakeram7_64x256"):
    if macro not in references:
        fail(f"{gds_path}: no line for {macro}")

# SIGN-OFF REPORT
report_path = os.path.join(arguments.signoff, "report.json")
try:
    report = json.loads(read(report_path, whole_lines=False))
except json.JSONDecodeError as error:
    fail(f"{report_path}: not JSON ({error})")
figures = report.get("figures")
if not isinstance(figures, dict):
    fail(f"{report_path}: no figures")


def figure(name):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"{report_path}: no figure {name}")
    return float(value)


def item(check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name and isinstance(entry.get("text"), str):
            return entry
    fail(f"{report_path}: no item {name} in the check {check}")


means = {(clock, mode, corner): 1000 * figure(f"clock_arrival_{clock}_{mode}_{corner}_ns")
         for clock in CLOCKS for mode in ("func", "shift") for corner in CORNERS}
skew_text = item("clocks", "port_skew/func/SS/clk_core")["text"]
skew = re.fullmatch(r"([\d.e-]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over",
                    skew_text)
if not skew:
    fail(f"{report_path}: cannot read clocks item port_skew/func/SS/clk_core: {skew_text!r}")
power = figure("power_mw")
power_text = item("power", "total")["text"]
power_corner = re.fullmatch(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)", power_text)
if not power_corner:
    fail(f"{report_path}: cannot read power item total: {power_text!r}")
drops = {}
for rail in RAILS:
    entry = item("ir", f"drop/{rail}")
    found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", entry["text"])
    if not found:
        fail(f"{report_path}: cannot read ir item drop/{rail}: {entry['text']!r}")
    drops[rail] = (float(found[1]), float(found[2]), float(found[3]), entry["status"])

# SUPPLY VOLTAGE
ir_log_path = os.path.join(arguments.signoff, "ir", "VDD.log")
volts = float(search(r"^Supply voltage\s*:\s*([\d.eE+-]+) V$", read(ir_log_path), ir_log_path, "supply voltage")[1])
if volts <= 0:
    fail(f"{ir_log_path}: supply voltage {volts} V")

# FLAT TIMING TABLES
references_late_early = {}
for corner in CORNERS:
    path = os.path.join(views_work, f"source_func_{corner.lower()}.tsv")
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 5:
            try:
                references_late_early[fields[1], corner] = (fields[2], float(fields[3]), float(fields[4]))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
        elif not (fields[0] in ("corner", "mode") and len(fields) == 2
                  or fields[0] == "port" and len(fields) == 7 or fields[0] == "sram" and len(fields) == 2):
            fail(f"{path}:{number}: cannot read {line.strip()!r}")
    for clock in CLOCKS:
        if (clock, corner) not in references_late_early:
            fail(f"{path}: no clock line for {clock}")

# LIBERTY MODELS
models = {}
for corner in CORNERS:
    path = os.path.join(arguments.views, f"psu_{corner.lower()}.lib")
    text = read(path)
    search(r'^\s*time_unit\s*:\s*"1ps"\s*;', text, path, "time unit of 1ps")
    search(r"^\s*capacitive_load_unit\s*\(1,\s*fF\)\s*;", text, path, "capacitance unit of 1 fF")
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            fail(f"{path}: no pin {clock}")
        body = group(text, start, path)
        capacitance = search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", body, path, f"capacitance of {clock}")
        paths = {}
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc = group(body, timing.end(), path)
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", arc)
            if not kind:
                continue
            rise = re.search(r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.]+)"\s*\)', arc)
            if not rise:
                fail(f"{path}: {kind[1]}_clock_tree_path of {clock} has no scalar cell_rise")
            paths[kind[1]] = float(rise[1])
        for side in ("min", "max"):
            if side not in paths:
                fail(f"{path}: no {side}_clock_tree_path on {clock}")
        models[clock, corner] = (paths["min"], paths["max"], float(capacitance[1]))

# HAND-OFF SDC
sdc_path = os.path.join(arguments.views, "psu_func.sdc")
sdc_lines = read(sdc_path).splitlines()
delays = {}
heading = None
for number, line in enumerate(sdc_lines, 1):
    header = re.fullmatch(r"# (\S+) ([\d.]+) ps \(late at SS in func\) in -max delays and ([\d.]+) ps \(early at FF in func\) "
                          r"in -min delays\.", line)
    if header:
        late = references_late_early.get((header[1], "SS"))
        early = references_late_early.get((header[1], "FF"))
        if late is None or abs(late[1] - float(header[2])) > 0.005 or abs(early[2] - float(header[3])) > 0.005:
            fail(f"{sdc_path}:{number}: reference of {header[1]} differs from the flat timing tables in {views_work}")
        continue
    found = re.fullmatch(r"# (CLK_\w+: [A-Z][A-Z -]+)", line)
    if found:
        heading = found[1]
        continue
    if line.startswith(("set_input_delay", "set_output_delay")):
        found = re.match(r"set_(input|output)_delay -clock (\S+) -(max|min) (-?[\d.]+) ", line)
        if not found or heading is None:
            fail(f"{sdc_path}:{number}: cannot read {line.strip()!r}")
        delays.setdefault(heading, {}).setdefault((found[1], found[3]), set()).add(float(found[4]))
budgets = {}
for name, heading in INTERFACES:
    values = delays.get(heading)
    if values is None:
        fail(f"{sdc_path}: no section {heading}")
    row = []
    for key in (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")):
        if len(values.get(key, ())) != 1:
            fail(f"{sdc_path}: section {heading} has {len(values.get(key, ()))} values of {key[0]} -{key[1]} delay")
        row.append(values[key].pop())
    budgets[name] = row
shift_sdc_path = os.path.join(arguments.views, "psu_shift.sdc")
shift_period = float(search(r"^create_clock -name clk_core -period ([\d.]+) ", read(shift_sdc_path), shift_sdc_path,
                            "create_clock of clk_core")[1])

# MODEL CHECK REPORT
check_path = os.path.join(views_reports, "model_check.txt")
check_text = read(check_path)
check_lines = check_text.splitlines()
rows = []
handoff = {}
part = None
check_pattern = "|".join(re.escape(check) for check in CHECKS)
number_pattern = r"(-?[\d.]+|-)"
for number, line in enumerate(check_lines, 1):
    if line.startswith("interface "):
        part = "models"
        continue
    if line.startswith("mode "):
        part = "handoff"
        continue
    if not line.strip():
        part = None
        continue
    if set(line.strip()) <= set("-="):
        continue
    if part == "models":
        found = re.fullmatch(rf"(.+?)\s+({check_pattern})( \*)?" + rf"\s+{number_pattern}" * 8, line.strip())
        if not found:
            fail(f"{check_path}:{number}: cannot read {line.strip()!r}")
        values = [None if value == "-" else float(value) for value in found.groups()[3:]]
        rows.append({"interface": found[1], "check": found[2], "sram": bool(found[3]),
                     "SS": values[2], "FF": values[6], "plain": (values[3], values[7])})
    elif part == "handoff":
        found = re.fullmatch(r"(func|shift)\s+(setup|hold)\s+(SS|FF)\s+(\d+)\s+(-|[\d.]+, [\d.]+)\s+([\d.]+)\s+"
                             r"([\d.]+|not binding)", line.strip())
        if not found:
            fail(f"{check_path}:{number}: cannot read {line.strip()!r}")
        handoff[found[1], found[2], found[3]] = (int(found[4]), found[5], float(found[6]), found[7])
if not rows:
    fail(f"{check_path}: no table of the models against the flat design")
for key in (("func", "setup", "SS"), ("func", "hold", "FF"), ("func", "hold", "SS"), ("func", "setup", "FF"),
            ("shift", "setup", "SS"), ("shift", "hold", "FF")):
    if key not in handoff:
        fail(f"{check_path}: no hand-off SDC row {' '.join(key)}")
verdict = search(r"^Model check: (\w+)", check_text, check_path, "verdict line")[1]
sram_line = search(r"^(No port path reaches an SRAM pin.*|\* estimate: \d+ ports .*)$", check_text, check_path,
                   "line on ports that reach an SRAM pin")[1]
largest = search(rf"^Largest difference: ([+-][\d.]+) ps at (\S+) \((.+), ({check_pattern}), (SS|FF)\)\.$",
                 check_text, check_path, "largest difference line")
largest_plain = search(r"^With no derate on either side it is ([+-][\d.]+) ps, so the derates", check_text, check_path,
                       "largest difference without derates")[1]
arrivals = re.search(r"^Clock to output at (\S+): flat design ([\d.]+) ps earliest, ([\d.]+) ps latest; "
                     r"model ([\d.]+) and ([\d.]+) ps\.$", check_text, re.MULTILINE)
spreads = {}
for corner in CORNERS:
    found = search(rf"^Outputs at {corner}: latest less earliest clock to output up to ([\d.]+) ps in the flat design "
                   r"\((\S+)\), up to ([\d.]+) ps in the model \((\S+)\)\.$", check_text, check_path,
                   f"output spread line at {corner}")
    spreads[corner] = (float(found[1]), found[2], float(found[3]), found[4])

# SCAN REPORT
scan_path = os.path.join(arguments.flow, "reports", "check-scan.txt")
chains = {}
scan_verdict = None
scan_total = None
for number, line in enumerate(read(scan_path).splitlines(), 1):
    if line.startswith("chain "):
        found = re.fullmatch(r"chain (\d+): (\w+), (\d+) flops, (\d+) inversions", line.strip())
        if not found:
            fail(f"{scan_path}:{number}: cannot read {line.strip()!r}")
        chains[int(found[1])] = (found[2], int(found[3]), int(found[4]))
    elif line.startswith("scan_chains:"):
        found = re.match(r"scan_chains: (\d+) scan flops on (\d+) chains", line)
        if not found:
            fail(f"{scan_path}:{number}: cannot read {line.strip()!r}")
        scan_total = (int(found[1]), int(found[2]))
    elif re.match(r"check-scan: (pass|FAIL)", line):
        scan_verdict = line.strip()
if not chains:
    fail(f"{scan_path}: no chain lines")
if sorted(chains) != list(range(len(chains))):
    fail(f"{scan_path}: chains {sorted(chains)} are not numbered from 0 without a gap")
if scan_total is None:
    fail(f"{scan_path}: no scan_chains summary line")
if scan_total != (sum(length for _, length, _ in chains.values()), len(chains)):
    fail(f"{scan_path}: the chain lines add up to other totals than the summary line")
if scan_verdict is None:
    fail(f"{scan_path}: no check-scan verdict line")

# VIEWS STEP LOG
stages_path = os.path.join(arguments.views, "logs", "stages.txt")
calls = {}
for number, line in enumerate(read(stages_path).splitlines(), 1):
    if not line.strip():
        continue
    exited = re.fullmatch(r"Command exited with non-zero status (\d+)", line.strip())
    if exited:
        fail(f"{stages_path}:{number}: a step failed (exit {exited[1]})")
    found = re.fullmatch(r"(\S+) ([\d.]+) s (\d+) kB", line.strip())
    if not found:
        fail(f"{stages_path}:{number}: cannot read {line.strip()!r}")
    calls.setdefault(found[1], []).append((float(found[2]), int(found[3])))
listed = {step for _, steps in VIEW_STEPS for step in steps}
for step in sorted(set(calls) - listed):
    fail(f"{stages_path}: step {step} is in no row of the notes' view table")
for step in sorted(listed - set(calls)):
    fail(f"{stages_path}: no line for step {step}")

# DESIGN
print(f"Run figures for the integration notes: flow {arguments.flow}, views {arguments.views}, "
      f"sign-off {arguments.signoff}")
section("Design")
print(f"outline {float(outline[1]):.2f} x {float(outline[2]):.2f} um, {int(outline[3]):,} pins (views' pin report)")

# VIEWS
section("Views")
print(f"GDS references to empty cells: fakeram_256x128 {references['fakeram_256x128']} instances, "
      f"fakeram7_64x256 {references['fakeram7_64x256']} instances")

# PINS
section("Pins")
print(f"{'edge':6} {'layer':5} {'ports':58} {'from, to um'}")
placed = {}
for patterns in PIN_ROWS:
    names = []
    for pattern in patterns:
        matched = sorted(name for name in ports if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            fail(f"{pins_path}: no port matches {pattern}")
        names += matched
    for name in names:
        if name in placed:
            fail(f"{pins_path}: port {name} falls in two rows of the notes' pin table")
        placed[name] = patterns
    sides = {ports[name][:2] for name in names}
    if len(sides) != 1:
        fail(f"{pins_path}: the ports of row {', '.join(patterns)} lie on {sorted(sides)}")
    edge, layer = sides.pop()
    low = min(ports[name][2] for name in names)
    high = max(ports[name][3] for name in names)
    print(f"{edge:6} {layer:5} {', '.join(patterns):58} {low:.1f}, {high:.1f}")
for name in sorted(set(ports) - set(placed)):
    fail(f"{pins_path}: port {name} is in no row of the notes' pin table")

# CLOCKS
section("Clocks")
print(f"{'clock':9} {'corner':6} {'mean arrival':>12}  {'reference late, early':>22}  {'model least, greatest':>22}")
for clock in CLOCKS:
    for corner in CORNERS:
        _, late, early = references_late_early[clock, corner]
        least, greatest, _ = models[clock, corner]
        print(f"{clock:9} {corner:6} {means[clock, 'func', corner]:9.1f} ps  {late:14.1f}, {early:.1f} ps  "
              f"{least:14.1f}, {greatest:.1f} ps")
for clock in CLOCKS:
    for corner in CORNERS:
        func, shift = means[clock, "func", corner], means[clock, "shift", corner]
        same = "the same" if abs(func - shift) < 0.05 else "different"
        print(f"sign-off mean arrival of {clock} at {corner}: func {func:.1f} ps, shift {shift:.1f} ps ({same})")
print(f"sign-off port registers of clk_core at SS: farthest {1000 * float(skew[1]):.1f} ps from the mean "
      f"(limit {1000 * float(skew[2]):.0f} ps), {skew[3]} at {1000 * float(skew[4]):.1f} ps, "
      f"{skew[6]} of {int(skew[7]):,} over")
print(f"clock pin capacitance at SS: clk_core {models['clk_core', 'SS'][2]:.1f} fF, "
      f"clk_reg {models['clk_reg', 'SS'][2]:.1f} fF")

# PORT BUDGETS
section("Port budgets")
ports_setup, _, _, setup_residual = handoff["func", "setup", "SS"]
ports_hold, _, _, hold_residual = handoff["func", "hold", "FF"]
print(f"hand-off func SDC against the source SDC: {ports_setup:,} ports at SS setup (within {setup_residual} ps), "
      f"{ports_hold:,} at FF hold (within {hold_residual} ps)")
other = max(handoff["func", "hold", "SS"][2], handoff["func", "setup", "FF"][2])
print(f"other corner, func: off by up to {other:.2f} ps")
shift_ports, shift_offset, _, shift_residual = handoff["shift", "setup", "SS"]
print(f"shift: {shift_ports:,} ports at SS setup, {handoff['shift', 'hold', 'FF'][0]:,} at FF hold; reference offset "
      f"at SS (clk_core, clk_reg) {shift_offset} ps, within {shift_residual} ps of it")
print(f"{'interface':20} {'input max, SS':>14} {'input min, FF':>14} {'output max, SS':>15} {'output min, FF':>15}"
      f"  {'budget in, out':>16}")
for name, heading in INTERFACES:
    clock = heading.split(":")[0].lower()
    late = references_late_early[clock, "SS"][1]
    input_max, input_min, output_max, output_min = budgets[name]
    print(f"{name:20} {input_max:11.2f} ps {input_min:11.2f} ps {output_max:12.2f} ps {output_min:12.2f} ps  "
          f"{input_max - late:7.0f}, {output_max + late:.0f} ps")

# SUPPLY
section("Supply")
print(f"{'net':6} {'layer':5} {'shapes':>6}  {'width':8} run")
for net, layer, shapes, width, run in sorted(supplies, key=lambda entry: (entry[1] != "M9", entry[0])):
    print(f"{net:6} {layer:5} {shapes:6,}  {width + ' um':8} {run}")
current = power / volts
print(f"sign-off power {power:.1f} mW ({power_corner[1]}, mode {power_corner[2]}, corner {power_corner[3]}); "
      f"supply {volts:.2f} V ({ir_log_path})")
print(f"current on each rail {current:.0f} mA, {current / BUMPS:.1f} mA at each of {BUMPS} bumps if shared evenly")
for rail in RAILS:
    percent, limit, millivolts, status = drops[rail]
    print(f"static drop {rail} {percent:.3f}% ({millivolts:.1f} mV, limit {limit:g}%, {status})")

# OBSTRUCTIONS
section("Obstructions")
print(", ".join(f"{layer}{'' if covered else ' (not the whole outline)'}" for layer, _, covered in obstructions))

# TIMING MODELS
section("Timing models")
inputs = [row for row in rows if row["check"].startswith("input") and "(bound)" not in row["interface"]
          and row["SS"] is not None]
if not inputs:
    fail(f"{check_path}: no input row with a difference at SS")
worst_input = max(inputs, key=lambda row: row["SS"])
print(f"inputs optimistic up to {worst_input['SS']:+.1f} ps at SS ({worst_input['interface']}, {worst_input['check']})")
for corner in CORNERS:
    flat_spread, flat_pin, model_spread, model_pin = spreads[corner]
    print(f"short-path spread at {corner}: widest {flat_spread:.1f} ps at {flat_pin} in the flat design "
          f"(model {model_spread:.1f} ps at {model_pin})")
print(sram_line)

# MODEL CHECK
section("Model check")
print(f"{'check':24} {'SS':>16} {'FF':>16} {'SS, FF without derates':>24}")
for check in CHECKS:
    kept = [row for row in rows if row["check"] == check and "(bound)" not in row["interface"]]
    cells = []
    for values in ([row["SS"] for row in kept], [row["FF"] for row in kept],
                   [value for row in kept for value in row["plain"]]):
        values = [value for value in values if value is not None]
        if not values:
            fail(f"{check_path}: no figure for {check}")
        cells.append(f"{whole(min(values))} to {whole(max(values))} ps")
    print(f"{check:24} {cells[0]:>16} {cells[1]:>16} {cells[2]:>24}")
print(f"left out: {', '.join(sorted({row['interface'] for row in rows if '(bound)' in row['interface']}))}")
print(f"largest difference {largest[1]} ps at {largest[2]} ({largest[3]}, {largest[4]}, {largest[5]}), "
      f"{largest_plain} ps without derates")
if arrivals:
    print(f"clock to output at {arrivals[1]}: flat design {arrivals[2]} ps earliest, {arrivals[3]} ps latest; "
          f"model {arrivals[4]} and {arrivals[5]} ps")
else:
    print("the report gives no clock-to-output line, since the largest difference is at an input")
print(f"model check verdict: {verdict}")

# SCAN
section("Scan")
for clock in CLOCKS:
    lengths = {index: length for index, (domain, length, _) in chains.items() if domain == clock}
    if not lengths:
        fail(f"{scan_path}: no chain on {clock}")
    print(f"{clock}: chains {extent(list(lengths))}, {extent(list(lengths.values()), ' flops')}, "
          f"{sum(lengths.values()):,} in all")
longest = max(length for _, length, _ in chains.values())
print(f"longest chain {longest:,} flops at {shift_period / 1000:g} ns ({shift_sdc_path}): "
      f"{longest * shift_period / 1e6:.1f} us a load")
print(scan_verdict)

# VIEW STEPS
section("Rebuilding the views")
print(f"{'views':28} {'calls':>5}  {'time':18} {'memory':>8}")
for label, steps in VIEW_STEPS:
    times = [seconds for step in steps for seconds, _ in calls[step]]
    peak = max(kilobytes for step in steps for _, kilobytes in calls[step])
    print(f"{label:28} {len(times):5}  {span(times):18} {peak / 1024**2:5.1f} GB")
checks_total = sum(calls[step][-1][0] for step in dict(VIEW_STEPS)["model check"])
others = sum(entries[-1][0] for step, entries in calls.items() if step != "gds")
print(f"model check sessions, last call of each: {checks_total / 60:.1f} min in all")
print(f"every step but the GDS, last call of each: {others / 60:.1f} min in all (logged tool calls only)")
