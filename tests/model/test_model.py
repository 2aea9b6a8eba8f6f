import filecmp
import math
import os
import random
import struct
import subprocess
import sys
from fractions import Fraction

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
sys.path.insert(0, CASES_DIRECTORY)

import fp32  # noqa: E402
import generate  # noqa: E402
import psu_model  # noqa: E402

CASE_NAMES = ("workload", "mixed", "random", "short")
CASE_FILES = ("draws.hex", "prims.hex", "attrs.hex", "rows.hex", "descs.hex", "causes.hex", "counts.hex")


def to_float(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


def is_finite(pattern):
    return (pattern >> 23) & 0xFF != 0xFF


def is_normal(pattern):
    return 0 < (pattern >> 23) & 0xFF < 0xFF


def rational(pattern):
    return Fraction(to_float(pattern))


def ulp(value):
    exponent = math.frexp(value)[1]
    return 2.0 ** (exponent - 24)


@pytest.fixture(scope="module")
def cases():
    results = {}
    for name in CASE_NAMES:
        draws = generate.CASES[name]()
        results[name] = (draws, psu_model.evaluate_case(draws))
    return results


def case_primitives(cases):
    for name, (draws, result) in cases.items():
        primitives = [(draw, primitive) for draw in draws for primitive in draw.primitives]
        for (draw, primitive), outcome in zip(primitives, result.primitives):
            yield name, draw, primitive, outcome


# SNAPPING

def reference_snap(pattern):
    if not is_finite(pattern):
        return None
    snapped = round(rational(pattern) * 256)
    if not -(1 << 23) <= snapped <= (1 << 23) - 1:
        return None
    return snapped


SNAP_EDGES = [
    (0x00000000, 0, True), (0x80000000, 0, True), (0x00000001, 0, True), (0x807FFFFF, 0, True),
    (0x7FC00000, None, False), (0x7F800000, None, False), (0xFF800000, None, False), (0x7F800001, None, False),
    (generate.f32(1.0 / 512), 0, True), (generate.f32(3.0 / 512), 2, True), (generate.f32(5.0 / 512), 2, True),
    (generate.f32(-1.0 / 512), 0, True), (generate.f32(-3.0 / 512), -2, True),
    (generate.f32(32767.99609375), (1 << 23) - 1, True), (generate.f32(-32768.0), -(1 << 23), True),
    (generate.f32(32768.0), None, False), (generate.f32(-32768.00390625), None, False),
    (generate.f32(32767.998046875), None, False), (generate.f32(-32767.998046875), -(1 << 23), True),
]


@pytest.mark.parametrize("pattern, expected, valid", SNAP_EDGES)
def test_snap_edges(pattern, expected, valid):
    snapped, snapped_valid = psu_model.snap(pattern)
    assert snapped_valid == valid
    if valid:
        assert snapped == expected


def test_snap_against_rationals():
    rng = random.Random(11)
    patterns = [rng.getrandbits(32) for _ in range(20000)]
    patterns += [generate.f32(rng.uniform(-40000.0, 40000.0)) for _ in range(20000)]
    patterns += [generate.f32((2 * rng.randrange(-2 ** 22, 2 ** 22) + 1) / 512.0) for _ in range(5000)]
    for pattern in patterns:
        snapped, valid = psu_model.snap(pattern)
        expected = reference_snap(pattern)
        assert valid == (expected is not None), hex(pattern)
        if valid:
            assert snapped == expected, hex(pattern)


# POSITION SETUP

def reference_setup(prim_data, cull_mode):
    xs = []
    ys = []
    for vertex in range(3):
        base = 128 * vertex
        xs.append(reference_snap((prim_data >> base) & 0xFFFFFFFF))
        ys.append(reference_snap((prim_data >> (base + 32)) & 0xFFFFFFFF))
    if None in xs or None in ys:
        return None, 1
    a = [ys[(i + 1) % 3] - ys[(i + 2) % 3] for i in range(3)]
    b = [xs[(i + 2) % 3] - xs[(i + 1) % 3] for i in range(3)]
    c = [xs[(i + 1) % 3] * ys[(i + 2) % 3] - xs[(i + 2) % 3] * ys[(i + 1) % 3] for i in range(3)]
    det = sum(c)
    box = tuple(math.floor(Fraction(value, 256)) for value in (min(xs), max(xs), min(ys), max(ys)))
    if det == 0:
        cause = 2
    elif cull_mode == 3 or (cull_mode == 1 and det < 0) or (cull_mode == 2 and det > 0):
        cause = 3
    else:
        cause = 0
    return (xs, ys, a, b, c, det, box), cause


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def test_setup_against_rationals(cases):
    checked = 0
    for name, draw, primitive, outcome in case_primitives(cases):
        reference, cause = reference_setup(primitive.data, draw.cull_mode)
        setup = outcome.setup
        assert setup.cause == cause, name
        if reference is None:
            continue
        xs, ys, a, b, c, det, box = reference
        assert list(setup.x) == xs and list(setup.y) == ys
        assert list(setup.a) == a and list(setup.b) == b and list(setup.c) == c
        assert setup.det == det
        assert det == a[1] * b[2] - a[2] * b[1]
        assert det == a[2] * b[0] - a[0] * b[2]
        assert (setup.xmin, setup.xmax, setup.ymin, setup.ymax) == box
        assert all(fits(value, 25) for value in a + b)
        assert all(fits(value, 49) for value in c)
        assert fits(det, 50)
        assert all(fits(value, 16) for value in box)
        checked += 1
    assert checked > 2500


def test_edge_functions_vanish_on_edges(cases):
    draws, result = cases["mixed"]
    for outcome in result.primitives:
        setup = outcome.setup
        if not setup.valid:
            continue
        for i in range(3):
            for vertex in ((i + 1) % 3, (i + 2) % 3):
                assert setup.a[i] * setup.x[vertex] + setup.b[i] * setup.y[vertex] + setup.c[i] == 0
            assert setup.a[i] * setup.x[i] + setup.b[i] * setup.y[i] + setup.c[i] == setup.det


def test_extreme_triangle_widths():
    corner = generate.f32(-32768.0)
    far = generate.f32(32767.99609375)
    vertices = [(corner, corner, 0, 0), (far, corner, 0, 0), (corner, far, 0, 0)]
    setup = psu_model.position_setup(psu_model.make_primitive(vertices), 0)
    assert setup.det == ((1 << 24) - 1) ** 2
    assert setup.cause == psu_model.CAUSE_NONE
    assert (setup.xmin, setup.xmax) == (-32768, 32767)


def test_cause_precedence():
    nan = 0x7FC00000
    point = generate.f32(10.0)
    degenerate = [(point, point, 0, 0)] * 3
    with_nan = [(nan, point, 0, 0)] + degenerate[1:]
    for mode in range(4):
        assert psu_model.position_setup(psu_model.make_primitive(with_nan), mode).cause == 1
        assert psu_model.position_setup(psu_model.make_primitive(degenerate), mode).cause == 2
    counter_clockwise = [(generate.f32(0.0), generate.f32(0.0), 0, 0), (generate.f32(4.0), generate.f32(0.0), 0, 0),
                         (generate.f32(0.0), generate.f32(4.0), 0, 0)]
    clockwise = [counter_clockwise[0], counter_clockwise[2], counter_clockwise[1]]
    expected = {0: (0, 0), 1: (0, 3), 2: (3, 0), 3: (3, 3)}
    for mode, (positive, negative) in expected.items():
        setup = psu_model.position_setup(psu_model.make_primitive(counter_clockwise), mode)
        assert setup.det > 0 and setup.cause == positive
        setup = psu_model.position_setup(psu_model.make_primitive(clockwise), mode)
        assert setup.det < 0 and setup.cause == negative


# RECIPROCAL SEED

def knot(index):
    return math.floor(Fraction(2 ** 22, 64 + index) + Fraction(1, 2))


def interpolated(index, position):
    """q for segment index and position u, from the definition."""
    return knot(index) - math.floor(Fraction((knot(index) - knot(index + 1)) * position, 2 ** 10))


def seed_pattern(sign, exponent, index, position, low):
    return (sign << 31) | ((exponent + 127) << 23) | (index << 17) | (position << 7) | low


def test_seed_table():
    assert knot(0) == 65536 and knot(64) == 32768
    differences = [knot(index) - knot(index + 1) for index in range(64)]
    assert differences[0] == 1008 and differences[63] == 258
    assert all(258 <= difference <= 1008 for difference in differences)
    assert [fp32.seed_entry(index) for index in range(65)] == [knot(index) for index in range(65)]
    assert [fp32.seed_difference(index) for index in range(64)] == differences

    # every segment and position, exponents and signs in turn
    rng = random.Random(12)
    exponents = (0, 1, 17, 49, -1, -100, 100, 125, -126)
    full = []
    for index in range(64):
        for position in range(1024):
            q = interpolated(index, position)
            assert knot(index + 1) < q <= knot(index)
            if q == 65536:
                full.append((index, position))
            else:
                assert 32768 <= q < 65536
            exponent = exponents[(index + position) % len(exponents)]
            sign = (index ^ position) & 1
            pattern = seed_pattern(sign, exponent, index, position, rng.getrandbits(7))
            seed = fp32.recip_seed(pattern)
            assert rational(seed) == (-1) ** sign * Fraction(q) * Fraction(2) ** (-16 - exponent), (index, position)
            assert seed >> 31 == sign
    assert full == [(0, 0), (0, 1)]


def test_seed_flush_limit():
    # The seed of 2^E (1 + f) is below 2^-126 from E = 126 on, except where q = 2^16.
    for sign in (0, 1):
        for index, position, low in ((0, 0, 0), (0, 1, 0x7F), (0, 2, 0), (31, 500, 3), (63, 1023, 0x7F)):
            q = interpolated(index, position)
            seeds = {exponent: fp32.recip_seed(seed_pattern(sign, exponent, index, position, low))
                     for exponent in (124, 125, 126, 127)}
            for exponent in (124, 125):
                assert rational(seeds[exponent]) == (-1) ** sign * Fraction(q) * Fraction(2) ** (-16 - exponent)
            assert seeds[126] == ((sign << 31) | 0x00800000 if q == 65536 else sign << 31)
            assert seeds[127] == sign << 31


def test_seed_worked_example():
    # FD = 3 sits at segment 32, u = 0, so q = K[32] = 43691
    fd = generate.f32(3.0)
    seed = fp32.recip_seed(fd)
    assert rational(seed) == Fraction(43691, 2 ** 17)
    error = fp32.fma(psu_model.negate(fd), seed, psu_model.ONE)
    assert rational(error) == -Fraction(1, 2 ** 17)
    assert fp32.fma(seed, error, seed) == generate.f32(1.0 / 3.0)


@pytest.mark.parametrize("pattern", [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
                                     0x00000001, 0x807FFFFF])
def test_seed_special(pattern):
    assert fp32.recip_seed(pattern) == 0


def test_seed_accuracy():
    # The relative error is linear in FD over the 2^7 fractions that share a
    # segment and position, so the two ends of each run give its worst case.
    worst = Fraction(0)
    for index in range(64):
        for position in range(1024):
            seed = rational(fp32.recip_seed(seed_pattern(0, 0, index, position, 0)))
            for low in (0, 0x7F):
                fd = 1 + Fraction((index << 17) | (position << 7) | low, 2 ** 23)
                worst = max(worst, abs(seed * fd - 1))
    assert worst <= 2 ** -13.4
    assert worst > 2 ** -13.5


def reciprocal_error(fd):
    """|r - 1/FD| in units in the last place of 1/FD."""
    seed = fp32.recip_seed(fd)
    error = fp32.fma(psu_model.negate(fd), seed, psu_model.ONE)
    reciprocal = fp32.fma(seed, error, seed)
    assert reciprocal == fp32.recip(fd)
    exact = 1 / rational(fd)
    assert reciprocal >> 31 == fd >> 31
    return abs(rational(reciprocal) - exact) / Fraction(ulp(float(abs(exact))))


def test_reciprocal_accuracy():
    rng = random.Random(15)
    fractions = [rng.getrandbits(23) for _ in range(60000)]
    for index in range(64):
        for position in (0, 1, 511, 1022, 1023):
            fractions += [(index << 17) | (position << 7) | low for low in (0, 0x7F)]
    worst = Fraction(0)
    for fraction in fractions:
        exponent = rng.randint(-120, 120)
        fd = (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | fraction
        worst = max(worst, reciprocal_error(fd))
    assert worst <= 1
    assert worst > Fraction(1, 2)


def test_determinant_conversion_and_reciprocal(cases):
    for name, (draws, result) in cases.items():
        for outcome in result.primitives:
            assert outcome.plane.reciprocal == fp32.recip(outcome.plane.fd)
            det = outcome.setup.det
            if det == 0:
                assert outcome.plane.fd == 0
                continue
            half = Fraction(2) ** (abs(det).bit_length() - 25)
            difference = abs(rational(outcome.plane.fd) - det)
            assert difference <= half
            if difference == half:
                assert outcome.plane.fd & 1 == 0


# DEPTH PLANE

def test_plane_against_float64(cases):
    checked = 0
    conditioned = 0
    for name, draw, primitive, outcome in case_primitives(cases):
        setup = outcome.setup
        plane = outcome.plane
        if setup.cause != 0 or abs(setup.det) < 256:
            continue
        z = [psu_model.vertex_words(primitive.data, vertex)[2] for vertex in range(3)]
        if not all(is_normal(value) or value == 0 for value in z):
            continue
        z0, z1, z2 = (to_float(value) for value in z)
        if max(abs(z0), abs(z1), abs(z2)) > 1.0:
            continue
        dz1 = z1 - z0
        dz2 = z2 - z0
        scale_x = 256.0 * (abs(dz1 * setup.a[1]) + abs(dz2 * setup.a[2])) / abs(setup.det)
        scale_y = 256.0 * (abs(dz1 * setup.b[1]) + abs(dz2 * setup.b[2])) / abs(setup.det)
        dzdx = 256.0 * (dz1 * setup.a[1] + dz2 * setup.a[2]) / setup.det
        dzdy = 256.0 * (dz1 * setup.b[1] + dz2 * setup.b[2]) / setup.det
        floor = 2.0 ** -100
        assert abs(to_float(plane.dzdx) - dzdx) <= 2.0 ** -21 * scale_x + floor, name
        assert abs(to_float(plane.dzdy) - dzdy) <= 2.0 ** -21 * scale_y + floor, name

        offset_x = setup.xmin - setup.x[0] / 256.0
        offset_y = setup.ymin - setup.y[0] / 256.0
        assert to_float(plane.fx) == offset_x and to_float(plane.fy) == offset_y
        z_corner = z0 + dzdx * offset_x + dzdy * offset_y
        tolerance = 2.0 ** -20 * (abs(z0) + abs(offset_x) * scale_x + abs(offset_y) * scale_y) + floor
        assert abs(to_float(plane.z_ref) - z_corner) <= tolerance, name

        # the plane reproduces the vertex depths
        for vertex in range(3):
            x = setup.x[vertex] / 256.0 - setup.xmin
            y = setup.y[vertex] / 256.0 - setup.ymin
            value = to_float(plane.z_ref) + to_float(plane.dzdx) * x + to_float(plane.dzdy) * y
            spread = abs(z0) + (abs(offset_x) + x) * scale_x + (abs(offset_y) + y) * scale_y
            assert abs(value - (z0, z1, z2)[vertex]) <= 2.0 ** -19 * spread + floor, name
            if spread < 4.0:
                assert abs(value - (z0, z1, z2)[vertex]) <= 2.0 ** -19, name
                conditioned += 1
        checked += 1
    assert checked > 1500
    assert conditioned > 3000


def test_plane_worked_example():
    # unit right triangle, z_0 = 1, z_1 = 1 + 2^-23, z_2 = 1 - 2^-24
    vertices = [
        (generate.f32(0.0), generate.f32(0.0), 0x3F800000, 0),
        (generate.f32(1.0), generate.f32(0.0), 0x3F800001, 0),
        (generate.f32(0.0), generate.f32(1.0), 0x3F7FFFFF, 0),
    ]
    setup = psu_model.position_setup(psu_model.make_primitive(vertices), 0)
    plane = psu_model.depth_plane(setup, (0x3F800000, 0x3F800001, 0x3F7FFFFF))
    assert setup.det == 65536
    assert (setup.a[1], setup.a[2], setup.b[1], setup.b[2]) == (256, 0, 0, 256)
    assert plane.fd == generate.f32(65536.0)
    assert rational(plane.seed) == Fraction(1, 2 ** 16)
    assert plane.error == 0x00000000
    assert rational(plane.reciprocal) == Fraction(1, 2 ** 16)
    assert rational(plane.dz1) == Fraction(1, 2 ** 23)
    assert rational(plane.dz2) == -Fraction(1, 2 ** 24)
    assert rational(plane.px1) == Fraction(1, 2 ** 15)
    assert rational(plane.px) == Fraction(1, 2 ** 15)
    assert plane.py1 == 0x00000000
    assert rational(plane.py) == -Fraction(1, 2 ** 16)
    assert rational(plane.dzdx) == Fraction(1, 2 ** 23)
    assert rational(plane.dzdy) == -Fraction(1, 2 ** 24)
    assert plane.fx == 0 and plane.fy == 0
    assert plane.z_ref == 0x3F800000


def test_scale():
    assert psu_model.scale(generate.f32(1.5), 8) == generate.f32(384.0)
    assert psu_model.scale(generate.f32(-3.0), -8) == generate.f32(-3.0 / 256)
    assert psu_model.scale(0, -8) == 0
    assert psu_model.scale(0x80000000, 8) == 0x80000000
    assert psu_model.scale(0x7F800000, -8) == 0x7F800000
    assert psu_model.scale(0x00000001, 8) == 0
    assert psu_model.scale(0x7F000000, 8) == 0x7F800000
    assert psu_model.scale(0x80800000, -8) == 0x80000000


# DESCRIPTOR

DESCRIPTOR_LAYOUT = {
    # bits as typed from the commit queue table
    "a0": (24, 0), "b0": (49, 25), "c0": (98, 50), "a1": (123, 99), "b1": (148, 124), "c1": (197, 149),
    "a2": (222, 198), "b2": (247, 223), "c2": (296, 248), "xmin": (312, 297), "xmax": (328, 313),
    "ymin": (344, 329), "ymax": (360, 345), "z_ref": (392, 361), "dzdx": (424, 393), "dzdy": (456, 425),
    "tag": (464, 457), "base_row": (473, 465), "rows_minus_one": (475, 474), "id_flags": (491, 476),
    "cull": (492, 492), "clockwise": (493, 493),
}


def test_descriptor_layout():
    layout = {name: (low + width - 1, low) for name, low, width, _ in psu_model.DESCRIPTOR_FIELDS}
    assert layout == DESCRIPTOR_LAYOUT
    covered = sorted((low, high) for high, low in layout.values())
    position = 0
    for low, high in covered:
        assert low == position
        position = high + 1
    assert position == 494


def random_descriptor_values(rng):
    values = {}
    for name, low, width, signed in psu_model.DESCRIPTOR_FIELDS:
        if signed:
            values[name] = rng.randrange(-(1 << (width - 1)), 1 << (width - 1))
        else:
            values[name] = rng.randrange(0, 1 << width)
    return values


def test_descriptor_round_trip():
    rng = random.Random(13)
    for _ in range(2000):
        values = random_descriptor_values(rng)
        descriptor = psu_model.pack_descriptor(values)
        assert descriptor >> 494 == 0
        assert psu_model.unpack_descriptor(descriptor) == values
    for name, (high, low) in DESCRIPTOR_LAYOUT.items():
        values = {key: 0 for key in DESCRIPTOR_LAYOUT}
        values[name] = -1 if name in ("a0", "b0", "c0", "a1", "b1", "c1", "a2", "b2", "c2",
                                      "xmin", "xmax", "ymin", "ymax") else (1 << (high - low + 1)) - 1
        assert psu_model.pack_descriptor(values) == ((1 << (high + 1)) - 1) ^ ((1 << low) - 1), name


def test_descriptor_rejects_overflow():
    with pytest.raises(ValueError):
        psu_model.pack_descriptor({"a0": 1 << 24})
    with pytest.raises(ValueError):
        psu_model.pack_descriptor({"tag": 256})
    with pytest.raises(ValueError):
        psu_model.pack_descriptor({"cull": -1})


def test_descriptors_of_cases(cases):
    for name, (draws, result) in cases.items():
        issued = [outcome for outcome in result.primitives if outcome.setup.cause == 0]
        assert [outcome.descriptor for outcome in issued] == result.descriptors
        for index, outcome in enumerate(result.primitives):
            values = psu_model.unpack_descriptor(outcome.descriptor)
            setup = outcome.setup
            assert values["tag"] == index % 256
            assert values["cull"] == int(setup.cause != 0)
            assert values["clockwise"] == int(setup.det < 0)
            assert outcome.descriptor >> 494 == 0
            assert values["rows_minus_one"] == outcome.rows - 1
            assert values["base_row"] == outcome.base_row
            if setup.valid:
                assert (values["a0"], values["a1"], values["a2"]) == setup.a
                assert (values["c0"], values["c1"], values["c2"]) == setup.c
                assert values["xmin"] == setup.xmin and values["ymax"] == setup.ymax


def test_clockwise_flag():
    origin = (generate.f32(0.0), generate.f32(0.0), generate.f32(0.5), 0)
    right = (generate.f32(4.0), generate.f32(0.0), generate.f32(0.25), 0)
    up = (generate.f32(0.0), generate.f32(4.0), generate.f32(0.75), 0)
    windings = {0: [origin, right, up], 1: [origin, up, right]}
    for clockwise, vertices in windings.items():
        primitive = psu_model.Primitive(psu_model.make_primitive(vertices, identifier=0x1234), [0])
        for mode in range(4):
            result = psu_model.evaluate_case([psu_model.Draw(4, mode, [primitive])])
            outcome = result.primitives[0]
            assert (outcome.setup.det < 0) == bool(clockwise)
            assert abs(outcome.setup.det) == 16 * 65536
            assert (outcome.descriptor >> 493) & 1 == clockwise, (clockwise, mode)
            assert outcome.descriptor >> 494 == 0
            culled = mode == 3 or (mode == 1 and clockwise) or (mode == 2 and not clockwise)
            assert (outcome.descriptor >> 492) & 1 == int(culled)
            assert result.descriptors == ([] if culled else [outcome.descriptor])

    # Inside the triangle every edge function has the sign of det.
    for clockwise, vertices in windings.items():
        setup = psu_model.position_setup(psu_model.make_primitive(vertices), 0)
        centre = (256, 256)
        for i in range(3):
            value = setup.a[i] * centre[0] + setup.b[i] * centre[1] + setup.c[i]
            assert (value < 0) == bool(clockwise)

    # A culled primitive still carries the flag. An invalid coordinate enters the edges as 0.
    nan_origin = (0x7FC00000, generate.f32(0.0), generate.f32(0.5), 0)
    point = (generate.f32(2.0), generate.f32(2.0), 0, 0)
    for vertices, expected in (([nan_origin, up, right], 1), ([nan_origin, right, up], 0), ([point, point, point], 0)):
        primitive = psu_model.Primitive(psu_model.make_primitive(vertices), [0])
        outcome = psu_model.evaluate_case([psu_model.Draw(4, 0, [primitive])]).primitives[0]
        assert (outcome.descriptor >> 493) & 1 == int(outcome.setup.det < 0) == expected


# ATTRIBUTE LANES

def test_lane_row_against_rationals():
    rng = random.Random(14)
    checked = 0
    for _ in range(3000):
        beat = generate.attribute_beat(rng, rng.random() < 0.3)
        content = psu_model.lane_row(beat)
        assert content & ((1 << 128) - 1) == beat & ((1 << 128) - 1)
        for scalar in range(4):
            a0 = psu_model.beat_scalar(beat, 0, scalar)
            for vertex, bank in ((1, 1), (2, 2)):
                a = psu_model.beat_scalar(beat, vertex, scalar)
                delta = (content >> (128 * bank + 32 * scalar)) & 0xFFFFFFFF
                if not (is_finite(a0) and is_finite(a)):
                    continue
                operand_a = rational(a) if is_normal(a) else Fraction(0)
                operand_0 = rational(a0) if is_normal(a0) else Fraction(0)
                exact = operand_a - operand_0
                if exact == 0:
                    assert delta in (0, 0x80000000)
                    continue
                if abs(exact) < Fraction(2) ** -126 or abs(exact) >= Fraction(2) ** 128:
                    continue
                assert is_finite(delta) or abs(exact) >= Fraction(2) ** 127
                if not is_finite(delta):
                    continue
                half = Fraction(ulp(float(abs(exact)))) / 2
                assert abs(rational(delta) - exact) <= half, (hex(a), hex(a0), hex(delta))
                checked += 1
    assert checked > 20000


def test_lane_specials():
    nan = 0x7F800001
    subnormal = 0x00000005
    beat = (nan << 128) | (0x3F800000 << 256) | subnormal
    content = psu_model.lane_row(beat)
    assert content & 0xFFFFFFFF == subnormal
    assert (content >> 128) & 0xFFFFFFFF == 0x7FC00000
    assert (content >> 256) & 0xFFFFFFFF == 0x3F800000


# ALLOCATION

def test_allocation_wraps():
    slots = psu_model.allocate([4, 1, 3, 2], start_tag=254, start_row=509)
    assert slots == [(254, 509), (255, 1), (0, 2), (1, 5)]
    assert [psu_model.rows_for_count(count) for count in range(4, 17)] == [1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4]
    assert psu_model.stored_attr_count(2) == 4 and psu_model.stored_attr_count(31) == 16


def test_ring_levels():
    assert psu_model.ring_levels(8, 64) == (8, 64)
    assert psu_model.ring_levels(508, 448) == (447, 448)
    assert psu_model.ring_levels(4, 0) == (4, 5)
    assert psu_model.ring_levels(0, 4) == (4, 5)
    assert psu_model.ring_levels(512, 512) == (447, 448)
    assert psu_model.ring_levels(0x7FF, 0x401) == (447, 448)
    for assert_value in range(1024):
        for release_value in range(0, 1024, 7):
            assert_level, release_level = psu_model.ring_levels(assert_value, release_value)
            assert 4 <= assert_level < release_level <= 448


def test_case_rows_and_counters(cases):
    for name, (draws, result) in cases.items():
        row = 0
        expected_rows = []
        for draw in draws:
            rows = -(-draw.attr_count // 4)
            for primitive in draw.primitives:
                expected_rows += [(row + beat) % 512 for beat in range(rows)]
                row += rows
        assert [row for row, _ in result.rows] == expected_rows
        counters = result.counters
        total = sum(len(draw.primitives) for draw in draws)
        assert counters["accepted"] == total == len(result.causes)
        assert counters["issued"] == result.causes.count(0) == len(result.descriptors)
        for cause, key in ((1, "cull_invalid"), (2, "cull_zero_area"), (3, "cull_face")):
            assert counters[key] == result.causes.count(cause)


def test_case_coverage(cases):
    for name in ("mixed", "random"):
        causes = cases[name][1].causes
        assert all(causes.count(cause) >= 5 for cause in range(4)), name
    mixed = cases["mixed"][1]
    assert {draw.attr_count for draw in cases["mixed"][0]} == {4, 5, 8, 9, 12, 13, 16}
    assert {draw.cull_mode for draw in cases["mixed"][0]} == {0, 1, 2, 3}
    planes = [outcome.plane for outcome in mixed.primitives if outcome.setup.cause == 0]
    assert any(plane.z_ref == 0x7FC00000 for plane in planes)
    assert any(plane.dzdx & 0x7FFFFFFF == 0x7F800000 for plane in planes)
    assert any(outcome.setup.det > 0 for outcome in mixed.primitives if outcome.setup.cause == 0)
    assert any(outcome.setup.det < 0 for outcome in mixed.primitives if outcome.setup.cause == 0)
    assert any(abs(outcome.setup.det) == 1 for outcome in mixed.primitives)
    assert any(abs(outcome.setup.det) > 2 ** 46 for outcome in mixed.primitives if outcome.setup.cause == 0)
    workload = cases["workload"][1]
    assert len(workload.primitives) >= 2000 and workload.counters["issued"] >= 1800


# GENERATED FILES

def test_generated_files_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(CASES_DIRECTORY, "generate.py"), "--output", str(tmp_path)],
                   check=True)
    total = 0
    for name in CASE_NAMES:
        committed = os.path.join(CASES_DIRECTORY, name)
        assert sorted(os.listdir(committed)) == sorted(CASE_FILES), name
        match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path / name, CASE_FILES, shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)
        total += sum(os.path.getsize(os.path.join(committed, file)) for file in CASE_FILES)
    assert total < 6_000_000


WIDTHS = {"draws.hex": 16, "prims.hex": 100, "attrs.hex": 96, "rows.hex": 99, "descs.hex": 128,
          "causes.hex": 1, "counts.hex": 8}


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_format(cases, name):
    directory = os.path.join(CASES_DIRECTORY, name)
    lines = {}
    for file, width in WIDTHS.items():
        with open(os.path.join(directory, file)) as handle:
            content = handle.read().splitlines()
        assert content[0] == "// Generated by tests/cases/generate.py"
        assert all(len(line) == width and int(line, 16) >= 0 for line in content[1:]), file
        lines[file] = [int(line, 16) for line in content[1:]]
    draws, result = cases[name]
    counts = lines["counts.hex"]
    assert counts == [len(lines["draws.hex"]), len(lines["prims.hex"]), len(lines["attrs.hex"]),
                      len(lines["descs.hex"]), result.counters["cull_invalid"], result.counters["cull_zero_area"],
                      result.counters["cull_face"]]
    assert len(lines["rows.hex"]) == len(lines["attrs.hex"]) and len(lines["causes.hex"]) == counts[1]
    first = 0
    for word, draw in zip(lines["draws.hex"], draws):
        assert word >> 48 == first and (word >> 32) & 0xFFFF == len(draw.primitives)
        assert (word >> 16) & 0xFFFF == 0
        assert (word >> 8) & 0xFF == draw.attr_count and word & 0xFF == draw.cull_mode
        first += len(draw.primitives)
    for line, (row, content) in zip(lines["rows.hex"], result.rows):
        assert line >> 384 == row and line & ((1 << 384) - 1) == content
