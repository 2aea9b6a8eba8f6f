import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import psu_model  # noqa: E402

# FP32 PATTERNS
NAN_PATTERNS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF)
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NEGATIVE_ZERO = 0x80000000
SUBNORMALS = (0x00000001, 0x007FFFFF, 0x80000001, 0x80400000)

# COORDINATE LIMITS
LARGEST_COORDINATE = 32767.99609375  # (2^23 - 1) / 256
SCREEN = 4096.0


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fixed(units):
    """FP32 pattern of a coordinate given in 1/256 pixel, exact for |units| < 2^24."""
    return f32(units / 256.0)


# COORDINATES

def viewport_triangle(rng):
    size = rng.choice((0.5, 4.0, 32.0, 256.0, 2048.0))
    x0 = rng.uniform(-64.0, SCREEN + 64.0)
    y0 = rng.uniform(-64.0, SCREEN + 64.0)
    points = [(x0, y0)]
    for _ in range(2):
        points.append((x0 + rng.uniform(-size, size), y0 + rng.uniform(-size, size)))
    return [(f32(x), f32(y)) for x, y in points]


def wide_coordinate(rng):
    choice = rng.random()
    if choice < 0.6:
        return f32(rng.uniform(-LARGEST_COORDINATE, LARGEST_COORDINATE))
    if choice < 0.8:
        exponent = rng.randint(-30, 15)
        return f32(rng.choice((-1.0, 1.0)) * rng.uniform(1.0, 2.0) * 2.0 ** exponent)
    # at the ends of the range and on rounding ties
    return fixed(rng.choice((
        (1 << 23) - 1, -(1 << 23), (1 << 23) - 1.5, -(1 << 23) + 0.5, -(1 << 23) - 0.5,
        (1 << 23) - 0.5, rng.randint(-(1 << 23), (1 << 23) - 1) + 0.5,
        rng.randint(-4096, 4096) + 0.5, 0.5, -0.5, 1.5, 2.5,
    )))


def invalid_coordinate(rng):
    return rng.choice((
        rng.choice(NAN_PATTERNS), INFINITY, NEGATIVE_INFINITY,
        fixed(1 << 23), f32(32768.0), f32(-32768.00390625), f32(-40000.0), f32(1.0e9),
        0x7F7FFFFF, fixed((1 << 23) - 0.5),
    ))


def wide_triangle(rng):
    points = [[wide_coordinate(rng), wide_coordinate(rng)] for _ in range(3)]
    choice = rng.random()
    if choice < 0.1:
        # collinear or repeated vertices
        vertex = rng.randrange(3)
        points[vertex] = list(points[(vertex + 1) % 3])
    elif choice < 0.15:
        points[2] = [points[0][0], points[1][1]] if rng.getrandbits(1) else [points[1][0], points[0][1]]
    elif choice < 0.25:
        points[rng.randrange(3)][rng.randrange(2)] = invalid_coordinate(rng)
    elif choice < 0.3:
        points[rng.randrange(3)][rng.randrange(2)] = rng.choice(SUBNORMALS + (0, NEGATIVE_ZERO))
    return [tuple(point) for point in points]


def depth(rng, wide):
    if wide and rng.random() < 0.15:
        return rng.choice(NAN_PATTERNS + SUBNORMALS + (INFINITY, NEGATIVE_INFINITY, 0, NEGATIVE_ZERO))
    if wide and rng.random() < 0.3:
        return rng.getrandbits(32)
    return f32(rng.random())


# CORNER CASES

def corner_primitives():
    """(vertices, cull modes) with dets across every leading nibble, both windings and edge values."""
    cases = []

    # right triangles with legs 2^a and 2^b in 1/256 pixel, det = 2^(a+b)
    for a in range(0, 24):
        for b in range(0, 24):
            if (a + b) % 3 == 0 or a + b > 44:
                triangle = [(0, 0), (1 << a, 0), (0, 1 << b)]
                cases.append(triangle)
                cases.append([triangle[0], triangle[2], triangle[1]])

    # legs just below powers of two, odd determinants, and the largest triangles
    for a in (1, 3, 7, 255, 4095, 65535, (1 << 23) - 1):
        cases.append([(0, 0), (a, 0), (0, a)])
        cases.append([(-(1 << 23), -(1 << 23)), (-(1 << 23) + a, -(1 << 23)), (-(1 << 23), -(1 << 23) + a)])
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    cases.append([(bottom, bottom), (top, bottom), (bottom, top)])
    cases.append([(bottom, bottom), (bottom, top), (top, bottom)])
    cases.append([(bottom, top), (top, top), (top, bottom)])
    cases.append([(bottom, bottom), (top, top), (bottom, top)])

    # zero area
    cases.append([(0, 0), (0, 0), (0, 0)])
    cases.append([(10, 20), (30, 40), (50, 60)])
    cases.append([(top, top), (bottom, bottom), (0, -1)])

    vectors = []
    for triangle in cases:
        vertices = [(fixed(x), fixed(y)) for x, y in triangle]
        for mode in range(4):
            vectors.append((vertices, mode))
    return vectors


# OUTPUT

def primitive_words(vertices, depths, identifier):
    return psu_model.make_primitive(
        [(x, y, z, 0x3F800000) for (x, y), z in zip(vertices, depths)], identifier)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--kind", choices=("viewport", "wide", "corner"), required=True)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    primitives = []
    if arguments.kind == "corner":
        for vertices, mode in corner_primitives():
            depths = [depth(rng, True) for _ in range(3)]
            primitives.append((vertices, depths, mode))
    else:
        wide = arguments.kind == "wide"
        for _ in range(arguments.count):
            vertices = wide_triangle(rng) if wide else viewport_triangle(rng)
            depths = [depth(rng, wide) for _ in range(3)]
            primitives.append((vertices, depths, rng.randrange(4)))

    stimulus = []
    expected = []
    for vertices, depths, mode in primitives:
        data = primitive_words(vertices, depths, rng.getrandbits(16))
        tag = rng.getrandbits(8)
        base_row = rng.getrandbits(9)
        rows = rng.randint(1, 4)
        setup = psu_model.position_setup(data, mode)
        plane = psu_model.depth_plane(setup, depths)
        descriptor = psu_model.pack_descriptor(psu_model.descriptor_values(
            setup, plane, tag, base_row, rows, psu_model.id_flags(data)))
        stimulus.append((mode << 420) | (rows << 417) | (base_row << 408) | (tag << 400) | data)
        expected.append((setup.cause << 512) | descriptor)

    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text("".join(f"{word:0106x}\n" for word in stimulus))
    (directory / "expected.hex").write_text("".join(f"{word:0129x}\n" for word in expected))
    (directory / "count").write_text(f"{len(primitives)}\n")


if __name__ == "__main__":
    main()
