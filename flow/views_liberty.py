import argparse
import glob
import gzip
import os
import re
import sys
import textwrap
from collections import defaultdict

# The cell libraries' conventions, which the measurements follow (ps, fF, 50% delays, 10 to 90% slews).
HEADER = """  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;"""
CONDITIONS = {"SS": (0.63, 100), "FF": (0.77, 0)}


def fail(message):
    sys.exit(f"views_liberty: {message}")


def value(text):
    return None if text == "-" else float(text)


def read(path):
    data = {"ports": {}, "clocks": {}, "grid": {}, "inputs": defaultdict(dict), "outputs": defaultdict(dict),
            "loads": {}}
    with open(path) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("mode", "corner", "area") and len(fields) == 2:
                data[kind] = fields[1]
            elif kind == "clock" and len(fields) == 4:
                data["clocks"][fields[2]] = (fields[1], float(fields[3]))
            elif kind == "port" and len(fields) == 7:
                data["ports"][fields[1]] = {"direction": fields[2], "kind": fields[3],
                                            "capacitance": {"early": float(fields[4]), "late": float(fields[5])},
                                            "clock": None if fields[6] == "-" else fields[6]}
            elif kind == "grid" and len(fields) > 2:
                data["grid"][fields[1]] = [float(item) for item in fields[2:]]
            elif kind == "load" and len(fields) == 5:
                data["loads"].setdefault(fields[1], {})[fields[2]] = (value(fields[3]), value(fields[4]))
            elif kind == "input" and len(fields) == 8:
                data["inputs"][fields[1]][(float(fields[2]), float(fields[3]))] = [value(item) for item in fields[4:]]
            elif kind == "output" and len(fields) == 12:
                data["outputs"][fields[1]][(float(fields[2]), float(fields[3]))] = [value(item) for item in fields[4:]]
            else:
                fail(f"{path}: cannot read {line.strip()!r}")
    for key in ("mode", "corner", "area"):
        if key not in data:
            fail(f"{path}: no {key}")
    for key in ("clock_slews", "input_slews", "loads"):
        if key not in data["grid"]:
            fail(f"{path}: no grid of {key}")
    return data


def driver_tables(cell, corner):
    """The cell_rise and cell_fall tables of the SDC's driving cell at the corner, from the kit's Liberty."""
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM", f"asap7sc7p5t_*_{corner}_nldm_*.lib*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                              r"\s*values\s*\(([^;]+)\);", body)
            if not match:
                fail(f"no {kind} table of {cell} in {path}")
            first = [float(item) for item in match.group(1).split(",")]
            second = [float(item) for item in match.group(2).split(",")]
            rows = [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
            tables[kind] = (first, second, rows)
        return tables
    fail(f"no Liberty of {corner} holds {cell}")


def lookup(table, slew, load):
    """Bilinear interpolation, linear extrapolation beyond the first or last two points, as OpenSTA does."""
    first, second, rows = table

    def bracket(axis, point):
        index = 0
        while index < len(axis) - 2 and point > axis[index + 1]:
            index += 1
        return index, (point - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(first, slew)
    j, v = bracket(second, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def effective_capacitance(tables, delays, low, high):
    """The least lumped load, between low and high, that gives the driving cell each measured delay (its delay
    less its delay at no load, at a zero input slew, as OpenSTA takes a driving cell's delay)."""
    found = []
    for kind, delay in zip(("cell_rise", "cell_fall"), delays):
        if delay is None:
            continue
        table = tables[kind]

        def added(load):
            return lookup(table, 0.0, load) - lookup(table, 0.0, 0.0)

        if delay <= added(low):
            found.append(low)
            continue
        if delay >= added(high):
            found.append(high)
            continue
        lower, upper = low, high
        for _ in range(60):
            middle = (lower + upper) / 2
            lower, upper = (middle, upper) if added(middle) < delay else (lower, middle)
        found.append((lower + upper) / 2)
    if not found:
        fail("a driver with no measured delay")
    return min(found)


def sdc_driver(path):
    """The SDC's driving cell and its early cell derate, each from the one command that sets it for all inputs."""
    with open(path) as sdc:
        text = sdc.read()
    cells = re.findall(r"^set_driving_cell -lib_cell (\S+) -pin \S+ \[all_inputs\]$", text, re.M)
    derates = re.findall(r"^set_timing_derate -early -cell_delay ([\d.]+)$", text, re.M)
    if len(cells) != 1 or len(derates) != 1:
        fail(f"{path}: expected one driving cell for all inputs and one early cell derate, found {cells}, {derates}")
    return cells[0], float(derates[0])


def read_flat(path):
    """The earliest arrival at each input net's loads and each clock's early reference arrival, from the flat
    design's timing table (flow/views_timing.tcl)."""
    flat = {"loads": {}, "early": {}}
    with open(path) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "load" and len(fields) == 5:
                flat["loads"].setdefault(fields[1], {})[fields[2]] = (value(fields[3]), value(fields[4]))
            elif fields[0] == "clock" and len(fields) == 5:
                flat["early"][fields[1]] = float(fields[4])
    if not flat["loads"] or not flat["early"]:
        fail(f"{path} holds no load arrival or no clock reference")
    return flat


def driver_delays(flat_loads, measured_loads, offset, derate):
    """The driving cell's delay into the net, rising and falling, without derate: the least difference over the
    net's loads between the flat design's earliest arrival and the measurement's (whose port has no delay and an
    ideal slew), less the port's delay."""
    delays = []
    for edge in (0, 1):
        differences = [flat[edge] - measured_loads[pin][edge] for pin, flat in flat_loads.items()
                       if pin in measured_loads and flat[edge] is not None and measured_loads[pin][edge] is not None]
        delays.append((min(differences) - offset) / derate if differences else None)
    return delays


def table(rows, columns, cell):
    """A Liberty values() body: one quoted row for each point of the first index."""
    lines = []
    for row in rows:
        items = []
        for column in columns:
            number = cell(row, column)
            if number is None:
                return None
            items.append(f"{number:.3f}")
        lines.append('"' + ", ".join(items) + '"')
    return (", \\\n" + " " * 18).join(lines)


def index(values):
    return '"' + ", ".join(f"{item:g}" for item in values) + '"'


def bus_name(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def timing_groups(data, name, clock_pin, side):
    """The timing groups of one pin; side is 'late' or 'early'."""
    clock_slews = data["grid"]["clock_slews"]
    port = data["ports"][name]
    groups = []
    if port["direction"] == "input":
        measured = data["inputs"][name]
        second = data["grid"]["input_slews"]
        period = data["clocks"][clock_pin][1]

        def cell_of(position, sign, offset):
            def cell(clock_slew, input_slew):
                slack = measured[(clock_slew, input_slew)][position]
                return None if slack is None else offset + sign * slack
            return cell

        for check, rise, fall, sign, offset in (("setup_rising", 0, 1, -1, period), ("hold_rising", 2, 3, -1, 0.0)):
            body = []
            for edge, position in (("rise_constraint", rise), ("fall_constraint", fall)):
                values = table(clock_slews, second, cell_of(position, sign, offset))
                if values is None:
                    if any(measured[key][position] is not None for key in measured):
                        fail(f"{name}: {edge} of {check} is missing at some grid points only")
                    continue
                body.append(f"        {edge} (psu_check) {{\n          values ({values});\n        }}")
            if body:
                groups.append(f"      timing () {{\n        related_pin : \"{clock_pin}\";\n"
                              f"        timing_type : {check};\n" + "\n".join(body) + "\n      }")
    else:
        measured = data["outputs"][name]
        second = data["grid"]["loads"]
        period = data["clocks"][clock_pin][1]
        # Late: period less the setup slack with a zero output delay; early: the hold slack.
        if side == "late":
            delay = {"cell_rise": (0, -1, period), "cell_fall": (1, -1, period)}
            slew = {"rise_transition": 4, "fall_transition": 5}
        else:
            delay = {"cell_rise": (2, 1, 0.0), "cell_fall": (3, 1, 0.0)}
            slew = {"rise_transition": 6, "fall_transition": 7}
        body = []
        for edge, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
            position, sign, offset = delay[edge]

            def arrival(clock_slew, load, position=position, sign=sign, offset=offset):
                slack = measured[(clock_slew, load)][position]
                return None if slack is None else offset + sign * slack

            values = table(clock_slews, second, arrival)
            if values is None:
                if any(measured[key][position] is not None for key in measured):
                    fail(f"{name}: {edge} is missing at some grid points only")
                continue
            slews = table(clock_slews, second, lambda clock_slew, load: measured[(clock_slew, load)][slew[transition]])
            body.append(f"        {edge} (psu_delay) {{\n          values ({values});\n        }}")
            body.append(f"        {transition} (psu_delay) {{\n          values ({slews});\n        }}")
        if body:
            groups.append(f"      timing () {{\n        related_pin : \"{clock_pin}\";\n"
                          f"        timing_type : rising_edge;\n        timing_sense : non_unate;\n"
                          + "\n".join(body) + "\n      }")
    return groups


def write(data, side, library_name, out):
    corner = data["corner"].upper()
    voltage, temperature = CONDITIONS[corner]
    clock_slews = data["grid"]["clock_slews"]
    grid = data["grid"]
    lines = [f"/* Timing model of the block psu, mode {data['mode']}, corner {corner}, {side} behaviour"
             f" ({'max' if side == 'late' else 'min'} analysis).",
             "   Generated by flow/views_liberty.py from the measurements of flow/views_liberty.tcl on the extracted",
             "   design; do not edit. The figures carry the block's derates: the top level sets a derate of 1.0 on",
             "   the instance of psu. */",
             f"library ({library_name}) {{", HEADER,
             f"  nom_process : 1;\n  nom_voltage : {voltage};\n  nom_temperature : {temperature};",
             f"  operating_conditions (psu_{corner.lower()}) {{\n    process : 1;\n    voltage : {voltage};\n"
             f"    temperature : {temperature};\n  }}\n  default_operating_conditions : psu_{corner.lower()};",
             f"  lu_table_template (psu_check) {{\n    variable_1 : related_pin_transition;\n"
             f"    variable_2 : constrained_pin_transition;\n    index_1 ({index(clock_slews)});\n"
             f"    index_2 ({index(grid['input_slews'])});\n  }}",
             f"  lu_table_template (psu_delay) {{\n    variable_1 : input_net_transition;\n"
             f"    variable_2 : total_output_net_capacitance;\n    index_1 ({index(clock_slews)});\n"
             f"    index_2 ({index(grid['loads'])});\n  }}"]
    buses = defaultdict(list)
    singles = []
    for name in data["ports"]:
        base, bit = bus_name(name)
        if bit is None:
            singles.append(name)
        else:
            buses[base].append(bit)
    for base, bits in sorted(buses.items()):
        lines.append(f"  type (psu_{base}_type) {{\n    base_type : array;\n    data_type : bit;\n"
                     f"    bit_width : {len(bits)};\n    bit_from : {max(bits)};\n    bit_to : {min(bits)};\n"
                     f"    downto : true;\n  }}")
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            fail(f"bus {base} has gaps")
    lines.append("  cell (psu) {")
    lines.append(f"    area : {float(data['area']):.4f};")
    lines.append("    interface_timing : true;")
    lines.append("    dont_touch : true;\n    dont_use : true;")
    clock_pins = {pin for pin in data["clocks"]}

    def pin_text(name, indent):
        port = data["ports"][name]
        body = [f"direction : {port['direction']};"]
        if port["direction"] == "input":
            body.append(f"capacitance : {port['capacitance'][side]:.4f};")
        if name in clock_pins:
            body.append("clock : true;")
        kind = port["kind"]
        groups = []
        if kind == "plain":
            clock = port["clock"]
            if clock is None:
                fail(f"{name} has arcs but no clock")
            clock_pin = [pin for pin, (clock_name, _) in data["clocks"].items() if clock_name == clock]
            if len(clock_pin) != 1:
                fail(f"clock {clock} of {name} has {len(clock_pin)} source ports")
            groups = timing_groups(data, name, clock_pin[0], side)
            if not groups:
                # Case analysis can block every path of a port that reaches logic (in shift, the scan flops'
                # data inputs). The model check fails if the flat design times such a port.
                measured = data["inputs" if port["direction"] == "input" else "outputs"][name]
                if any(item is not None for values in measured.values() for item in values[:4]):
                    fail(f"{name} was measured but has no arc")
                body.append("/* no timed path in this mode: no arc */")
        else:
            reason = {"clock": "a clock", "reset": "bounded by set_max_delay from the pin: no arc, see the "
                      "integration notes", "held": "held by case analysis in this mode: no arc",
                      "open": "reaches no timed logic: no arc"}[kind]
            body.append(f"/* {reason} */")
        pad = " " * indent
        text = [f"{pad}pin ({name}) {{"] + [f"{pad}  {item}" for item in body]
        text += [textwrap.indent(group, " " * (indent - 4)) for group in groups]
        text.append(f"{pad}}}")
        return "\n".join(text)

    for name in sorted(singles):
        lines.append(pin_text(name, 4))
    for base, bits in sorted(buses.items()):
        direction = data["ports"][f"{base}[{bits[0]}]"]["direction"]
        lines.append(f"    bus ({base}) {{\n      bus_type : psu_{base}_type;\n      direction : {direction};")
        for bit in sorted(bits, reverse=True):
            lines.append(pin_text(f"{base}[{bit}]", 6))
        lines.append("    }")
    lines.append("  }")
    lines.append("}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measurements", help="table written by flow/views_liberty.tcl")
    parser.add_argument("--flat", required=True, help="the flat design's timing table in the same mode and corner")
    parser.add_argument("--sdc", required=True, help="the mode's SDC")
    parser.add_argument("--late", required=True, help="late (max) library to write")
    parser.add_argument("--early", required=True, help="early (min) library to write")
    arguments = parser.parse_args()
    data = read(arguments.measurements)
    # The early model's input capacitance: the effective load of the SDC's driving cell on the port net, between
    # the least pin capacitance and the whole net. A Liberty pin has no wire resistance, and in run r18's trials
    # the whole capacitance made the driver into a long port net up to 14.4 ps slow for hold at SS, the pins'
    # alone up to 40.1 ps fast. The driver's delay is the flat design's earliest arrival at the net's loads less
    # the measurement's and less the port's -min delay (its clock's early reference arrival; every -min budget is
    # 0), with the early cell derate taken off.
    cell, derate = sdc_driver(arguments.sdc)
    tables = driver_tables(cell, data["corner"].upper())
    flat = read_flat(arguments.flat)
    for name, port in data["ports"].items():
        if port["direction"] != "input" or port["kind"] not in ("plain", "clock"):
            continue
        if name not in flat["loads"] or name not in data["loads"]:
            fail(f"no load arrivals for the input {name}")
        offset = 0.0 if port["kind"] == "clock" else flat["early"][port["clock"]]
        delays = driver_delays(flat["loads"][name], data["loads"][name], offset, derate)
        if port["kind"] == "clock":
            delays[1] = None                    # the falling edge comes half a period later
        port["capacitance"]["early"] = effective_capacitance(tables, delays, port["capacitance"]["early"],
                                                             port["capacitance"]["late"])
    stem = f"psu_{data['mode']}_{data['corner'].lower()}"
    write(data, "late", f"{stem}_late", arguments.late)
    write(data, "early", f"{stem}_early", arguments.early)


if __name__ == "__main__":
    main()
