"""Power drawn from the rails of each placement row, from sign-off's instance power and a placed DEF.

Usage: row_power.py INSTANCES.tsv PLACED.def [ROWS]

INSTANCES.tsv is the power class's table of every instance (build/signoff/NAME/power/instances.tsv: instance,
cell, internal, switching, leakage and total power in watts). The DEF gives each instance's row. The script
prints the mean power of a row of standard cells, then the ROWS (default 12) rows of most power, each with the
share of clock buffers (BUFx12f, the clock tree's cell) and the number of clock ladder steps (names with
"_step"). Macros are left out, since they draw from their own supply bars. A row whose power is many times the
mean shares one pair of rails, which the grid taps only every 17.28 um (specification, section Power grid).

It reads and prints; it judges nothing. An instance of the table that the DEF does not place, or a file without
rows, stops it.
"""

import collections
import csv
import re
import sys

ROW_HEIGHT = 0.27                  # um, the ASAP7 site's height
CLOCK_CELL = "BUFx12f_"
MACROS = ("fakeram",)


def placed(def_path):
    locations = {}
    inside = False
    place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            text = line.strip()
            if inside and text.startswith("- "):
                match = place.search(text)
                if match:
                    name = text.split()[1].replace("\\", "")
                    locations[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    if units is None or not locations:
        sys.exit(f"row_power: no units or no placed component in {def_path}")
    return locations


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.split("\n\n")[1])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 12
    locations = placed(sys.argv[2])
    rows = collections.defaultdict(lambda: [0.0, 0.0, 0])
    with open(sys.argv[1]) as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    if not table:
        sys.exit(f"row_power: no instance in {sys.argv[1]}")
    for entry in table:
        name = entry["instance"].replace("\\", "")
        cell = entry["cell"]
        if cell.startswith(MACROS):
            continue
        if name not in locations:
            sys.exit(f"row_power: {name} is not placed in {sys.argv[2]}")
        watts = float(entry["total_w"])
        row = rows[round(locations[name][1] / ROW_HEIGHT)]
        row[0] += watts
        if cell.startswith(CLOCK_CELL):
            row[1] += watts
        if "_step" in name:
            row[2] += 1
    mean = sum(row[0] for row in rows.values()) / len(rows)
    print(f"{len(rows)} rows, {sum(row[0] for row in rows.values()) * 1e3:.2f} mW of standard cells, "
          f"mean {mean * 1e3:.3f} mW a row")
    print(f"{'row y (um)':>10} {'mW':>8} {'x mean':>7} {'clock mW':>9} {'steps':>6}")
    for index, (total, clock, steps) in sorted(rows.items(), key=lambda item: -item[1][0])[:count]:
        print(f"{index * ROW_HEIGHT:10.2f} {total * 1e3:8.3f} {total / mean:7.1f} {clock * 1e3:9.3f} {steps:6d}")


if __name__ == "__main__":
    main()
