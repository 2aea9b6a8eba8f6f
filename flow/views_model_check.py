import argparse
import os
import re
import sys

from views_sdc import statements

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
KINDS = {"model": "early and late Liberty models", "stock": "release 1.0's write_timing_model"}
# The bar on each row (model slack less flat slack): the model may be this much optimistic or pessimistic.
OPTIMISTIC = 5.0                             # ps
PESSIMISTIC = 25.0                           # ps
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
            elif fields[0] not in ("corner", "mode", "load"):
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
    parser.add_argument("--model", default="model", choices=("model", "stock"),
                        help="the models' tables: the hand-off models, or release 1.0's write_timing_model")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    arguments = parser.parse_args()
    sdc_of = {"func": arguments.sdc, "shift": arguments.shift_sdc}

    def table(kind, mode, corner):
        return read_timing(os.path.join(arguments.work, f"{kind}_{mode}_{corner}.tsv"))

    failures = []
    summary = []
    for mode in arguments.modes:
        flat = {corner: table("source", mode, corner) for corner in CORNERS}
        model = {corner: table(arguments.model, mode, corner) for corner in CORNERS}
        names = sorted(flat["ss"]["ports"])
        groups, order, bounded = interfaces(sdc_of[mode], names)
        sram = flat["ss"]["sram"] | flat["ff"]["sram"]

        def slack(tables, corner, name, side):
            return tables[corner]["ports"].get(name, {}).get(side)

        # COVERAGE
        # A port timed in the flat design must have its arc in the model, and the other way round. The bounded
        # inputs (set_max_delay from the pin) have no arc by design and are reported on their own below.
        for corner in CORNERS:
            for name in names:
                if name in bounded:
                    continue
                for side in ("max", "min"):
                    flat_slack = slack(flat, corner, name, side)
                    model_slack = slack(model, corner, name, side)
                    if (flat_slack is None) != (model_slack is None):
                        failures.append(f"{mode}: {name} {side} at {corner.upper()}: flat {show(flat_slack, 0)}, "
                                        f"model {show(model_slack, 0)}")
        unlisted = [name for name in names if name not in groups and slack(flat, "ss", name, "max") is not None]
        if unlisted:
            failures.append(f"{mode}: {len(unlisted)} timed ports are in no section of {sdc_of[mode]}: {unlisted[:4]}")

        # MODELS AGAINST THE FLAT DESIGN
        title = f"Port slack in ps, mode {mode}, {KINDS[arguments.model]} against the flat design with its SPEF"
        if arguments.run:
            title += f", run {arguments.run}"
        print(title)
        print("=" * len(title))
        print()
        header = f"{'interface':34} {'check':24}" + "".join(
            f" {corner.upper() + ' flat':>8} {corner.upper() + ' model':>8} {'diff':>6}" for corner in CORNERS) + "  bar"
        print(header)
        print("-" * len(header))
        extremes = []
        for section in order:
            members = [name for name in names if groups.get(name) == section and name not in bounded]
            for direction, side, check in CHECKS:
                ports = [name for name in members if flat["ss"]["ports"][name]["direction"] == direction]
                cells = []
                timed = False
                outside = []
                for corner in CORNERS:
                    flat_worst = worst(slack(flat, corner, name, side) for name in ports)
                    model_worst = worst(slack(model, corner, name, side) for name in ports)
                    difference = None if flat_worst is None or model_worst is None else model_worst - flat_worst
                    timed = timed or flat_worst is not None or model_worst is not None
                    cells.append(f" {show(flat_worst, 8)} {show(model_worst, 8)} {show(difference, 6)}")
                    if difference is not None:
                        summary.append((mode, check, corner, difference))
                        if not -PESSIMISTIC <= difference <= OPTIMISTIC:
                            outside.append(corner.upper())
                            failures.append(f"{mode}: {section}, {check} at {corner.upper()}: the model is "
                                            f"{difference:+.1f} ps off the flat design")
                    for name in ports:
                        flat_slack = slack(flat, corner, name, side)
                        model_slack = slack(model, corner, name, side)
                        if flat_slack is not None and model_slack is not None:
                            extremes.append((model_slack - flat_slack, name, check, corner))
                if not timed:
                    continue
                mark = " *" if any(name in sram for name in ports) else ""
                verdict = "out " + ",".join(outside) if outside else "in"
                print(f"{section:34} {check + mark:24}" + "".join(cells) + f"  {verdict}")
        print()
        print(f"Worst slack of the interface's ports. diff is the model's less the flat design's, positive where the")
        print(f"model is optimistic; the bar is {OPTIMISTIC:.0f} ps optimistic and {PESSIMISTIC:.0f} ps pessimistic.")
        if sram:
            print(f"* estimate: {len(sram)} ports of these rows reach an SRAM pin, whose model is typical only.")
        else:
            print("No port path reaches an SRAM pin, so no row rests on the SRAMs' typical-only model.")
        if extremes:
            low = min(extremes)
            high = max(extremes)
            print(f"Single ports: from {low[0]:+.1f} ps ({low[1]}, {low[2]}, {low[3].upper()}) to {high[0]:+.1f} ps "
                  f"({high[1]}, {high[2]}, {high[3].upper()}).")
        else:
            failures.append(f"{mode}: no port is timed on both sides")

        # BOUNDED INPUTS
        # The SDC bounds these pins' paths by set_max_delay with the clock latency ignored. The models carry no
        # arc for them: the top level gets the bound, less the block's own part, which is this slack. Under the
        # ports-only SDC the bound ends at the model's pin, so the model's slack is the whole bound less the driver.
        if bounded:
            print()
            print("Inputs bounded by set_max_delay from the pin (no arc in the model; the top level's share of the bound):")
            for name in sorted(bounded):
                figures = []
                for corner in CORNERS:
                    flat_slack = slack(flat, corner, name, "max")
                    model_slack = slack(model, corner, name, "max")
                    if flat_slack is None:
                        failures.append(f"{mode}: the bounded input {name} is not timed at {corner.upper()}")
                        continue
                    figures.append(f"{flat_slack:.1f} ps at {corner.upper()}"
                                   + (f" (the model, which ends the bound at the pin, {model_slack:.1f})"
                                      if model_slack is not None else ""))
                print(f"  {name}: {', '.join(figures)}")
        print()

    # HAND-OFF SDC
    # Both hand-off files take func's clock references. Where the source SDC's reference arrival in a session
    # differs, every port's slack moves by exactly that difference, which is what is checked.
    if arguments.model == "model":
        handoff_check(arguments, table, failures)
    finish(arguments, failures, summary)


def handoff_check(arguments, table, failures):
    flat = {corner: table("source", "func", corner) for corner in CORNERS}
    names = sorted(flat["ss"]["ports"])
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


def finish(arguments, failures, summary):
    print()
    print("Range of diff over the interfaces (model less flat, ps):")
    print()
    print(f"{'mode':6} {'check':24} " + " ".join(f"{corner.upper():>16}" for corner in CORNERS))
    for mode in arguments.modes:
        for _, _, check in CHECKS:
            cells = []
            for corner in CORNERS:
                values = [item[3] for item in summary if item[:3] == (mode, check, corner)]
                cells.append(f"{min(values):+.1f} to {max(values):+.1f}" if values else "-")
            print(f"{mode:6} {check:24} " + " ".join(f"{cell:>16}" for cell in cells))
    print()
    if failures:
        for line in failures[:40]:
            print(f"FAIL {line}")
        if len(failures) > 40:
            print(f"FAIL and {len(failures) - 40} more")
        sys.exit(1)
    print(f"Model check: pass (every port timed on both sides or neither, every row within {OPTIMISTIC:.0f} ps "
          f"optimistic and {PESSIMISTIC:.0f} ps pessimistic, hand-off SDC within {SDC_TOLERANCE} ps of the reference "
          "offset where each check binds)")


if __name__ == "__main__":
    main()
