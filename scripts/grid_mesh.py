"""Static drop of one supply net's M8 and M9 straps, fed at bump points, under a uniform load."""
import argparse

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--current", type=float, default=0.154, help="A, the whole net")
parser.add_argument("--sheet", type=float, default=0.401, help="ohm per square of M8 and M9")
parser.add_argument("--width", type=float, default=295.92)
parser.add_argument("--height", type=float, default=147.96)
parser.add_argument("--m9", type=float, nargs=2, default=[8.64, 2.0], help="pitch and width, um")
parser.add_argument("--m8", type=float, nargs=2, default=[2.16, 0.40], help="pitch and width, um")
parser.add_argument("--bumps-x", type=float, nargs="+", default=[25.92, 77.76, 120.96, 172.80, 224.64, 276.48])
parser.add_argument("--bumps-y", type=float, nargs="+", default=[25.0, 75.0, 125.0])
parser.add_argument("--pad", type=float, default=16.0, help="pad length along the strap, um")
args = parser.parse_args()

# MESH
# One node where an M9 strap crosses an M8 strap; the V8 arrays there are taken as shorts.
m9_pitch, m9_width = args.m9
m8_pitch, m8_width = args.m8
xs = np.arange(m9_pitch / 2, args.width, m9_pitch)
ys = np.arange(m8_pitch / 2, args.height, m8_pitch)
count = len(xs) * len(ys)
conductance = np.zeros((count, count))


def node(i, j):
    return i * len(ys) + j


def join(a, b, siemens):
    conductance[a, a] += siemens
    conductance[b, b] += siemens
    conductance[a, b] -= siemens
    conductance[b, a] -= siemens


for i in range(len(xs)):
    for j in range(len(ys) - 1):
        join(node(i, j), node(i, j + 1), m9_width / (args.sheet * m8_pitch))
for j in range(len(ys)):
    for i in range(len(xs) - 1):
        join(node(i, j), node(i + 1, j), m8_width / (args.sheet * m9_pitch))

# FEED POINTS
# Every node on the strap under a bump's pad is held at the supply.
fed = set()
for x in args.bumps_x:
    column = int(np.argmin(abs(xs - x)))
    for y in args.bumps_y:
        for j in range(len(ys)):
            if abs(ys[j] - y) <= args.pad / 2:
                fed.add(node(column, j))
for index in fed:
    conductance[index, index] += 1e6

drop = np.linalg.solve(conductance, np.full(count, args.current / count))
print(f"{len(xs)} M9 x {len(ys)} M8 straps, {len(fed)} fed nodes: worst {1000 * drop.max():.2f} mV, "
      f"mean {1000 * drop.mean():.2f} mV")
