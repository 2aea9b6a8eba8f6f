"""Static drop by region, from two voltage files of OpenROAD's analyze_power_grid, side by side.

Usage: ir_regions.py VOLTS BEFORE.csv AFTER.csv

Each file is a -voltage_file table (instance, terminal, layer, x, y, voltage in volts), such as
build/flow/reports/ir_VDD.csv of make ir-estimate. VOLTS is the net's supply (0.63 for VDD in the estimate,
0 for VSS); a terminal's drop is its distance from it.
For each region, the script prints the worst, 99th percentile and mean drop in mV of the terminals inside it,
before and after. The regions are the four channels between the ring macros and the west queue channel of
the floorplan (specification, floorplan), and the whole die.

It reads and prints; it judges nothing. A file without rows, a row that does not parse or a region with no
terminal stops it.
"""

import csv
import sys

REGIONS = (                       # name, x0, x1, y0, y1 in um
    ("ring channel x 139-160", 139.0, 160.0, 0.0, 87.0),
    ("ring channel x 193-214", 193.0, 214.0, 0.0, 87.0),
    ("ring channel x 248-268", 248.0, 268.0, 0.0, 87.0),
    ("queue channel x 49-70", 49.0, 70.0, 0.0, 49.0),
    ("whole die", 0.0, 301.0, 0.0, 153.0),
)


def load(path, volts):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: not a voltage file (header {header})")
        for row in rows:
            try:
                points.append((float(row[3]), float(row[4]), abs(volts - float(row[5])) * 1e3))
            except (IndexError, ValueError):
                sys.exit(f"{path}: cannot read row {row}")
    if not points:
        sys.exit(f"{path}: no rows")
    return points


def figures(points, region):
    _, x0, x1, y0, y1 = region
    drops = sorted(d for x, y, d in points if x0 <= x < x1 and y0 <= y < y1)
    if not drops:
        sys.exit(f"no terminal in region {region[0]}")
    return drops[-1], drops[len(drops) * 99 // 100], sum(drops) / len(drops)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    volts = float(sys.argv[1])
    before = load(sys.argv[2], volts)
    after = load(sys.argv[3], volts)
    print(f"{'region':26s} {'before: worst  p99   mean':>27s}   {'after: worst  p99   mean':>26s}   (mV)")
    for region in REGIONS:
        b = figures(before, region)
        a = figures(after, region)
        print(f"{region[0]:26s} {b[0]:13.1f} {b[1]:5.1f} {b[2]:6.1f}   {a[0]:12.1f} {a[1]:5.1f} {a[2]:6.1f}")


if __name__ == "__main__":
    main()
