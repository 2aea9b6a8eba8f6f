import argparse
import os
import re
import sys

from views_sdc import statements

CORNERS = ("ss", "ff")
CHECKS = (("input", "max", "input setup"), ("input", "min", "input hold"),
          ("output", "max", "clock to output, setup"), ("output", "min", "clock to output, hold"))
# The hand-off SDC must give sign-off's slack where each check binds: setup at SS, hold at FF.
BINDING = (("max", "ss"), ("min", "ff"))
SDC_TOLERANCE = 0.5                          # ps, rounding of the written delays and of the slacks


def number(text):
    return None if text == "-" else float(text)


def read_timing(path):
    if not os.path.exists(path):
        sys.exit(f"views_model_check: no timing table {path}")
    table = {"ports": {}, "sram": set(), "clocks": {}}
    with open(path) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 7:
                table["ports"][fields[1]] = {"direction": fields[2], "max": number(fields[3]),
                                             "min": number(fields[4]), "latest": number(fields[5]),
                                             "earliest": number(fields[6])}
            elif fields[0] == "sram":
                table["sram"].add(fields[1])
            elif fields[0] == "clock":
                table["clocks"][fields[1]] = {"late": float(fields[3]), "early": float(fields[4])}
            elif fields[0] not in ("corner", "mode"):
                sys.exit(f"views_model_check: {path}: cannot read {line.strip()!r}")
    if not table["ports"]:
        sys.exit(f"views_model_check: {path} holds no port")
    return table


def interfaces(sdc_path, ports):
    """Each port's interface (the SDC section that first names it), the sections in order, and the bounded ports."""
    section = None
    found = {}
    order = []
    bounded = set()
    with open(sdc_path) as sdc:
        text = sdc.read()
    for comments, command in statements(text):
        for comment in comments:
            header = re.match(r"#\s+([A-Z][A-Z_ :-]+)$", comment)
            if header:
                words = header.group(1).strip().lower().split(":")
                section = words[-1].strip() + (f" ({words[0]})" if len(words) > 1 else "")
        if command is None:
            continue
        for group in re.findall(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", command):
            for pattern in group.strip("{}").split():
                expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                for port in ports:
                    if expression.match(port):
                        if port not in found:
                            found[port] = section
                            if section not in order:
                                order.append(section)
                        if command.startswith("set_max_delay"):
                            bounded.add(port)
    return found, order, bounded


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value, width):
    return f"{'-' if value is None else f'{value:.1f}':>{width}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the timing tables")
    parser.add_argument("--sdc", required=True, help="the functional mode's source SDC")
    parser.add_argument("--shift-sdc", required=True, help="the shift mode's source SDC")
    parser.add_argument("--run", default="", help="the run that made the database, for the title")
    arguments = parser.parse_args()

    def table(kind, mode, corner):
        return read_timing(os.path.join(arguments.work, f"{kind}_{mode}_{corner}.tsv"))

    flat = {corner: table("source", "func", corner) for corner in CORNERS}
    model = {corner: table("model", "func", corner) for corner in CORNERS}
    flat_plain = {corner: table("nderate", "func", corner) for corner in CORNERS}
    model_plain = {corner: table("modelnd", "func", corner) for corner in CORNERS}
    names = sorted(flat["ss"]["ports"])
    groups, order, bounded = interfaces(arguments.sdc, names)
    sram = flat["ss"]["sram"] | flat["ff"]["sram"]
    failures = []

    def slack(tables, corner, name, side):
        return tables[corner]["ports"].get(name, {}).get(side)

    # COVERAGE
    # A port timed in the flat design must have its arc in the model, and the other way round.
    for corner in CORNERS:
        for name in names:
            for side in ("max", "min"):
                flat_slack = slack(flat, corner, name, side)
                model_slack = slack(model, corner, name, side)
                if (flat_slack is None) != (model_slack is None):
                    failures.append(f"{name} {side} at {corner.upper()}: flat {show(flat_slack, 0)}, "
                                    f"model {show(model_slack, 0)}")
    unlisted = [name for name in names if name not in groups and slack(flat, "ss", name, "max") is not None]
    if unlisted:
        failures.append(f"{len(unlisted)} timed ports are in no section of {arguments.sdc}: {unlisted[:4]}")

    # MODELS AGAINST THE FLAT DESIGN
    title = "Port slack in ps, mode func, Liberty models against the flat design with its SPEF"
    if arguments.run:
        title += f", run {arguments.run}"
    print(title)
    print("=" * len(title))
    print()
    header = f"{'interface':34} {'check':24}" + "".join(
        f" {corner.upper() + ' flat':>8} {corner.upper() + ' model':>8} {'diff':>6} {'plain':>6}" for corner in CORNERS)
    print(header)
    print("-" * len(header))
    largest = None
    for section in order:
        members = [name for name in names if groups.get(name) == section]
        for direction, side, check in CHECKS:
            ports = [name for name in members if flat["ss"]["ports"][name]["direction"] == direction]
            cells = []
            timed = False
            for corner in CORNERS:
                flat_worst = worst(slack(flat, corner, name, side) for name in ports)
                model_worst = worst(slack(model, corner, name, side) for name in ports)
                plain = None
                flat_plain_worst = worst(slack(flat_plain, corner, name, side) for name in ports)
                model_plain_worst = worst(slack(model_plain, corner, name, side) for name in ports)
                if flat_plain_worst is not None and model_plain_worst is not None:
                    plain = model_plain_worst - flat_plain_worst
                difference = None if flat_worst is None or model_worst is None else model_worst - flat_worst
                timed = timed or flat_worst is not None or model_worst is not None
                cells.append(f" {show(flat_worst, 8)} {show(model_worst, 8)} {show(difference, 6)} {show(plain, 6)}")
                for name in ports:
                    flat_slack = slack(flat, corner, name, side)
                    model_slack = slack(model, corner, name, side)
                    if name in bounded or flat_slack is None or model_slack is None:
                        continue
                    delta = model_slack - flat_slack
                    if largest is None or abs(delta) > abs(largest[0]):
                        largest = (delta, name, section, check, corner, side)
            if not timed:
                continue
            mark = " *" if any(name in sram for name in ports) else ""
            bound = " (bound)" if any(name in bounded for name in ports) else ""
            print(f"{section + bound:34} {check + mark:24}" + "".join(cells))
    print()
    print("Worst slack of the interface's ports. diff is the model's less the flat design's, positive where the model")
    print("is optimistic, and plain is the same with no derate on either side.")
    if sram:
        print(f"* estimate: {len(sram)} ports of these rows reach an SRAM pin, whose model is typical only.")
    else:
        print("No port path reaches an SRAM pin, so no row rests on the SRAMs' typical-only model.")
    if bounded:
        print("(bound): the flat design bounds these inputs by set_max_delay without clock latency, while the model")
        print("times them against the clock, so these rows compare different checks and are left out below.")

    # LARGEST DIFFERENCE
    print()
    if largest is None:
        failures.append("no port is timed on both sides")
    else:
        delta, name, section, check, corner, side = largest
        plain = slack(model_plain, corner, name, side) - slack(flat_plain, corner, name, side)
        print(f"Largest difference: {delta:+.1f} ps at {name} ({section}, {check}, {corner.upper()}).")
        print(f"With no derate on either side it is {plain:+.1f} ps, so the derates, which the model's arcs do not")
        print(f"carry, account for {delta - plain:+.1f} ps.")
        if flat["ss"]["ports"][name]["direction"] == "output":
            flat_port = flat[corner]["ports"][name]
            model_port = model[corner]["ports"][name]
            print(f"Clock to output at {name}: flat design {flat_port['earliest']:.1f} ps earliest, "
                  f"{flat_port['latest']:.1f} ps latest; model {model_port['earliest']:.1f} and "
                  f"{model_port['latest']:.1f} ps.")
        for corner in CORNERS:
            spreads = []
            for name in names:
                flat_port = flat[corner]["ports"][name]
                model_port = model[corner]["ports"].get(name, {})
                if None in (flat_port["latest"], flat_port["earliest"], model_port.get("latest"),
                            model_port.get("earliest")):
                    continue
                spreads.append((flat_port["latest"] - flat_port["earliest"],
                                model_port["latest"] - model_port["earliest"], name))
            if spreads:
                flat_spread = max(spreads)
                model_spread = max(spreads, key=lambda item: item[1])
                print(f"Outputs at {corner.upper()}: latest less earliest clock to output up to {flat_spread[0]:.1f} ps "
                      f"in the flat design ({flat_spread[2]}), up to {model_spread[1]:.1f} ps in the model "
                      f"({model_spread[2]}).")
        print("The model has one clock-to-output arc and one hold check for each pin, both taken from the longest")
        print("path, so an output or input whose shortest path is shorter is optimistic for hold by the difference.")

    # HAND-OFF SDC
    # Both hand-off files take func's clock references. Where the source SDC's reference arrival in a session
    # differs, every port's slack moves by exactly that difference, which is what is checked.
    print()
    title = "Hand-off SDC against the source SDC, flat design"
    print(title)
    print("=" * len(title))
    print()
    print(f"{'mode':6} {'check':6} {'corner':6} {'ports':>6} {'reference offset ps':>20} {'largest diff ps':>16} "
          f"{'less the offset':>16}")
    handoff_late = flat["ss"]["clocks"]
    handoff_early = flat["ff"]["clocks"]
    for mode, sdc_path in (("func", arguments.sdc), ("shift", arguments.shift_sdc)):
        clocks_of_ports = {name: re.search(r"\((clk_\w+)\)$", section or "")
                           for name, section in interfaces(sdc_path, names)[0].items()}
        for corner in CORNERS:
            source = table("source", mode, corner)
            handoff = table("handoff", mode, corner)
            for side in ("max", "min"):
                binding = (side, corner) in BINDING
                differences = []
                offsets = {}
                for name, port in source["ports"].items():
                    other = handoff["ports"].get(name, {}).get(side)
                    if port[side] is None and other is None:
                        continue
                    if port[side] is None or other is None:
                        failures.append(f"hand-off SDC, {mode} {corner.upper()} {side}: {name} is timed on one side only")
                        continue
                    offset = 0.0
                    clock = clocks_of_ports.get(name)
                    if binding and clock:
                        clock = clock.group(1)
                        if side == "max":
                            offset = source["clocks"][clock]["late"] - handoff_late[clock]["late"]
                        else:
                            offset = handoff_early[clock]["early"] - source["clocks"][clock]["early"]
                        if port["direction"] == "output":
                            offset = -offset
                        offsets[clock] = abs(offset)
                    difference = other - port[side]
                    differences.append((abs(difference), abs(difference - offset), name))
                if not differences:
                    continue
                largest = max(differences)
                residual = max(differences, key=lambda item: item[1])
                shown = ", ".join(f"{offset:.2f}" for clock, offset in sorted(offsets.items())) or "-"
                if binding:
                    print(f"{mode:6} {'setup' if side == 'max' else 'hold':6} {corner.upper():6} {len(differences):6} "
                          f"{shown:>20} {largest[0]:16.2f} {residual[1]:16.2f}")
                    if residual[1] > SDC_TOLERANCE:
                        failures.append(f"hand-off SDC, {mode} {corner.upper()} {side}: {residual[2]} differs by "
                                        f"{residual[1]:.2f} ps beyond the reference offset")
                else:
                    print(f"{mode:6} {'setup' if side == 'max' else 'hold':6} {corner.upper():6} {len(differences):6} "
                          f"{'-':>20} {largest[0]:16.2f} {'not binding':>16}")
    print()
    print("The hand-off files give -max delays for SS and -min delays for FF, so only setup at SS and hold at FF")
    print("must agree. The reference offset (clk_core, clk_reg) is the source SDC's reference arrival in that session")
    print("less func's; in shift OpenSTA clocks no register behind a clock gate whose test enable is held at 1.")
    print()
    if failures:
        for line in failures[:40]:
            print(f"FAIL {line}")
        if len(failures) > 40:
            print(f"FAIL and {len(failures) - 40} more")
        sys.exit(1)
    print(f"Model check: pass (every port timed on both sides or neither, hand-off SDC within {SDC_TOLERANCE} ps "
          "of the reference offset where each check binds)")


if __name__ == "__main__":
    main()
