"""Change of endpoint slack from global route to extracted parasitics (specification, section Timing margins).

Usage: margins.py GLOBAL.tsv EXTRACTED.tsv

Both tables come from scripts/endpoint_slack.tcl on the same design: the global-routed database on the router's
estimates, and the routed one on its extraction. For setup at SS and hold at FF the script prints, per endpoint,
the distribution of the change (extracted minus global route, negative is slack lost) over all endpoints, over
those that repair leaves near zero (setup under 100 ps, hold under 20 ps at global route), and over paths from
pt_in inputs apart; then how many near-zero endpoints lose more than 10 to 35 ps. Scan enable pins are left out,
since sign-off holds scan_en by case analysis and times none of them.

It stops when a table is empty, a line does not parse, or fewer than nine in ten endpoints of the global-route
table are found in the extracted one.
"""

import sys

NEAR = {"setup": 100.0, "hold": 20.0}
STEPS = (10, 15, 20, 25, 30, 35)


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in NEAR:
                sys.exit(f"margins: {path}:{number} does not parse: {line.strip()}")
            check, pin, slack, start = fields
            table[(check, pin)] = (float(slack), start)
    if not table:
        sys.exit(f"margins: no endpoint in {path}")
    return table


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def row(label, values):
    if not values:
        return f"{label:44s} {0:>9d}"
    mean = sum(values) / len(values)
    return (f"{label:44s} {len(values):>9,d} {mean:+6.1f} {quantile(values, 0.05):+6.1f} "
            f"{quantile(values, 0.01):+6.1f} {quantile(values, 0.001):+7.1f} {min(values):+7.1f}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[1])
    global_route, extracted = read(sys.argv[1]), read(sys.argv[2])
    shared = [key for key in global_route if key in extracted]
    if len(shared) < 0.9 * len(global_route):
        sys.exit(f"margins: only {len(shared)} of {len(global_route)} endpoints are in both tables")
    print(f"{len(shared)} endpoints in both tables ({len(global_route)} at global route, {len(extracted)} extracted)")
    print(f"{'endpoints':44s} {'count':>9s} {'mean':>6s} {'5 %':>6s} {'1 %':>6s} {'0.1 %':>7s} {'worst':>7s}")
    tails = {}
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        kept, near, port = [], [], []
        for key in shared:
            if key[0] != check or key[1].endswith("/SE"):
                continue
            before, start = global_route[key]
            change = extracted[key][0] - before
            if start.startswith("pt_in"):
                port.append(change)
                continue
            kept.append(change)
            if before < NEAR[check]:
                near.append(change)
        print(row(f"{check.capitalize()} at {corner}, kept", kept))
        print(row(f"{check.capitalize()} at {corner}, kept, under {NEAR[check]:.0f} ps at global", near))
        print(row(f"{check.capitalize()} at {corner}, from pt_in", port))
        tails[check] = (len(near), [sum(1 for change in near if change < -step) for step in STEPS])
    print()
    print(f"{'loss larger than':18s} {'setup, near zero':>18s} {'hold, near zero':>18s}")
    for index, step in enumerate(STEPS):
        print(f"{step:>3d} ps {'':11s} {tails['setup'][1][index]:>18d} {tails['hold'][1][index]:>18d}")
    print(f"{'of':18s} {tails['setup'][0]:>18d} {tails['hold'][0]:>18d}")


if __name__ == "__main__":
    main()
