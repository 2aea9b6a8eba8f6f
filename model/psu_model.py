import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

# FP32 PATTERNS
SIGN = fp32.SIGN_BIT
ONE = fp32.ONE
NEGATIVE_ZERO = fp32.NEGATIVE_ZERO

# FIXED POINT AND RING
COORDINATE_MIN = -(1 << 23)
COORDINATE_MAX = (1 << 23) - 1
RING_ROWS = 512
RING_LEVEL_LOW = 4  # rows of the largest primitive
RING_LEVEL_HIGH = 448  # free rows that retirement always reaches
TAGS = 256
SCALARS_PER_BEAT = 4

# CULL CAUSES
CAUSE_NONE = 0
CAUSE_INVALID = 1
CAUSE_ZERO_AREA = 2
CAUSE_FACE = 3

# DESCRIPTOR LAYOUT
DESCRIPTOR_FIELDS = (
    # name, low bit, width, signed
    ("a0", 0, 25, True),
    ("b0", 25, 25, True),
    ("c0", 50, 49, True),
    ("a1", 99, 25, True),
    ("b1", 124, 25, True),
    ("c1", 149, 49, True),
    ("a2", 198, 25, True),
    ("b2", 223, 25, True),
    ("c2", 248, 49, True),
    ("xmin", 297, 16, True),
    ("xmax", 313, 16, True),
    ("ymin", 329, 16, True),
    ("ymax", 345, 16, True),
    ("z_ref", 361, 32, False),
    ("dzdx", 393, 32, False),
    ("dzdy", 425, 32, False),
    ("tag", 457, 8, False),
    ("base_row", 465, 9, False),
    ("rows_minus_one", 474, 2, False),
    ("id_flags", 476, 16, False),
    ("cull", 492, 1, False),
    ("clockwise", 493, 1, False),
)
DESCRIPTOR_BITS = 512


negate = fp32.negate


def scale(value, power):
    # Exact exponent change. A subnormal input is flushed like any operand, and
    # a result outside the normal range saturates to infinity or flushes to
    # zero. Only culled primitives can reach either case.
    exponent = (value >> 23) & 0xFF
    if exponent == 0xFF:
        return value
    if exponent == 0:
        return value & SIGN
    exponent += power
    if exponent >= 0xFF:
        return (value & SIGN) | 0x7F800000
    if exponent <= 0:
        return value & SIGN
    return (value & ~(0xFF << 23) & 0xFFFFFFFF) | (exponent << 23)


def round_shift(value, shift):
    # value >> shift for a non-negative value, rounded to nearest even
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def snap(value):
    """Return (X, valid) for one FP32 coordinate, X = RNE(x * 256)."""
    sign = value >> 31
    exponent = (value >> 23) & 0xFF
    if exponent == 0xFF:
        return 0, False
    if exponent == 0:
        return 0, True
    significand = (value & 0x7FFFFF) | 0x800000

    # x * 256 = significand * 2^(exponent - 142)
    magnitude = round_shift(significand, 142 - exponent)
    snapped = -magnitude if sign else magnitude
    return snapped, COORDINATE_MIN <= snapped <= COORDINATE_MAX


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# PRIMITIVE FIELDS

def vertex_words(prim_data, vertex):
    """Return the (x, y, z, 1/w) FP32 patterns of one vertex."""
    base = 128 * vertex
    return tuple((prim_data >> (base + 32 * word)) & 0xFFFFFFFF for word in range(4))


def id_flags(prim_data):
    return (prim_data >> 384) & 0xFFFF


def make_primitive(vertices, identifier=0):
    """Build prim_data from three (x, y, z, 1/w) pattern tuples and the ID and flags."""
    prim_data = (identifier & 0xFFFF) << 384
    for vertex, words in enumerate(vertices):
        for word, pattern in enumerate(words):
            prim_data |= (pattern & 0xFFFFFFFF) << (128 * vertex + 32 * word)
    return prim_data


def beat_scalar(beat, vertex, scalar):
    return (beat >> (128 * vertex + 32 * scalar)) & 0xFFFFFFFF


# POSITION SETUP

@dataclass
class Setup:
    x: tuple
    y: tuple
    valid: bool
    a: tuple
    b: tuple
    c: tuple
    det: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    cause: int


def cull_cause(valid, det, cull_mode):
    if not valid:
        return CAUSE_INVALID
    if det == 0:
        return CAUSE_ZERO_AREA
    if cull_mode == 3 or (cull_mode == 1 and det < 0) or (cull_mode == 2 and det > 0):
        return CAUSE_FACE
    return CAUSE_NONE


def position_setup(prim_data, cull_mode):
    # An invalid coordinate enters the edges as 0. Its primitive is culled, so
    # the value is never seen outside the block.
    snapped_x = []
    snapped_y = []
    valid = True
    for vertex in range(3):
        x_word, y_word, _, _ = vertex_words(prim_data, vertex)
        for word, snapped in ((x_word, snapped_x), (y_word, snapped_y)):
            coordinate, coordinate_valid = snap(word)
            valid = valid and coordinate_valid
            snapped.append(coordinate if coordinate_valid else 0)

    # edges
    a = []
    b = []
    c = []
    for i in range(3):
        j = (i + 1) % 3
        k = (i + 2) % 3
        a.append(snapped_y[j] - snapped_y[k])
        b.append(snapped_x[k] - snapped_x[j])
        c.append(snapped_x[j] * snapped_y[k] - snapped_x[k] * snapped_y[j])
    det = c[0] + c[1] + c[2]

    # box
    xmin = min(snapped_x) >> 8
    xmax = max(snapped_x) >> 8
    ymin = min(snapped_y) >> 8
    ymax = max(snapped_y) >> 8

    return Setup(
        x=tuple(snapped_x), y=tuple(snapped_y), valid=valid,
        a=tuple(a), b=tuple(b), c=tuple(c), det=det,
        xmin=xmin, xmax=xmax, ymin=ymin, ymax=ymax,
        cause=cull_cause(valid, det, cull_mode & 3),
    )


# DEPTH PLANE

@dataclass
class DepthPlane:
    dz1: int
    dz2: int
    fd: int
    seed: int
    error: int
    reciprocal: int
    px1: int
    px: int
    py1: int
    py: int
    dzdx: int
    dzdy: int
    fx: int
    fy: int
    t: int
    z_ref: int


def depth_plane(setup, z):
    """Run the fourteen depth-plane operations on FP32 depths z = (z_0, z_1, z_2)."""
    z0, z1, z2 = z

    # differences
    dz1 = fp32.fma(ONE, z1, negate(z0))
    dz2 = fp32.fma(ONE, z2, negate(z0))

    # reciprocal of the determinant
    fd = fp32.int_to_float(setup.det)
    seed = fp32.recip_seed(fd)
    error = fp32.fma(negate(fd), seed, ONE)
    reciprocal = fp32.fma(seed, error, seed)

    # gradients
    px1 = fp32.fma(dz1, fp32.int_to_float(setup.a[1]), NEGATIVE_ZERO)
    px = fp32.fma(dz2, fp32.int_to_float(setup.a[2]), px1)
    py1 = fp32.fma(dz1, fp32.int_to_float(setup.b[1]), NEGATIVE_ZERO)
    py = fp32.fma(dz2, fp32.int_to_float(setup.b[2]), py1)
    reciprocal_pixel = scale(reciprocal, 8)
    dzdx = fp32.fma(px, reciprocal_pixel, NEGATIVE_ZERO)
    dzdy = fp32.fma(py, reciprocal_pixel, NEGATIVE_ZERO)

    # depth at the box corner
    fx = scale(fp32.int_to_float(256 * setup.xmin - setup.x[0]), -8)
    fy = scale(fp32.int_to_float(256 * setup.ymin - setup.y[0]), -8)
    t = fp32.fma(dzdx, fx, z0)
    z_ref = fp32.fma(dzdy, fy, t)

    return DepthPlane(
        dz1=dz1, dz2=dz2, fd=fd, seed=seed, error=error, reciprocal=reciprocal,
        px1=px1, px=px, py1=py1, py=py, dzdx=dzdx, dzdy=dzdy,
        fx=fx, fy=fy, t=t, z_ref=z_ref,
    )


# DESCRIPTOR

def pack_descriptor(values):
    descriptor = 0
    for name, low, width, signed in DESCRIPTOR_FIELDS:
        value = values.get(name, 0)
        if signed:
            in_range = -(1 << (width - 1)) <= value < (1 << (width - 1))
        else:
            in_range = 0 <= value < (1 << width)
        if not in_range:
            raise ValueError(f"descriptor field {name} = {value} does not fit in {width} bits")
        descriptor |= (value & ((1 << width) - 1)) << low
    return descriptor


def unpack_descriptor(descriptor):
    values = {}
    for name, low, width, signed in DESCRIPTOR_FIELDS:
        value = (descriptor >> low) & ((1 << width) - 1)
        values[name] = to_signed(value, width) if signed else value
    return values


def descriptor_values(setup, plane, tag, base_row, rows, identifier):
    return {
        "a0": setup.a[0], "b0": setup.b[0], "c0": setup.c[0],
        "a1": setup.a[1], "b1": setup.b[1], "c1": setup.c[1],
        "a2": setup.a[2], "b2": setup.b[2], "c2": setup.c[2],
        "xmin": setup.xmin, "xmax": setup.xmax, "ymin": setup.ymin, "ymax": setup.ymax,
        "z_ref": plane.z_ref, "dzdx": plane.dzdx, "dzdy": plane.dzdy,
        "tag": tag, "base_row": base_row, "rows_minus_one": rows - 1,
        "id_flags": identifier, "cull": int(setup.cause != CAUSE_NONE),
        "clockwise": int(setup.det < 0),
    }


# ATTRIBUTE LANES

def lane_row(beat):
    """Return the ring row {d2, d1, v0} that one attribute beat produces."""
    vertex_zero = beat & ((1 << 128) - 1)
    delta_one = 0
    delta_two = 0
    for scalar in range(SCALARS_PER_BEAT):
        a0 = beat_scalar(beat, 0, scalar)
        a1 = beat_scalar(beat, 1, scalar)
        a2 = beat_scalar(beat, 2, scalar)
        delta_one |= fp32.sub(a1, a0) << (32 * scalar)
        delta_two |= fp32.sub(a2, a0) << (32 * scalar)
    return (delta_two << 256) | (delta_one << 128) | vertex_zero


# ALLOCATION

def stored_attr_count(value):
    """The count that CONFIG holds after a write of value to its [12:8] field."""
    return min(max(value & 0x1F, 4), 16)


def rows_for_count(count):
    return (count + SCALARS_PER_BEAT - 1) // SCALARS_PER_BEAT


def ring_levels(assert_value, release_value):
    """The (assert, release) free-row levels for the [9:0] fields of RING_ASSERT and RING_RELEASE."""
    assert_level = min(max(assert_value & 0x3FF, RING_LEVEL_LOW), RING_LEVEL_HIGH - 1)
    release_level = min(max(release_value & 0x3FF, assert_level + 1), RING_LEVEL_HIGH)
    return assert_level, release_level


def allocate(row_counts, start_tag=0, start_row=0):
    """Return (tag, base row) for primitives taking the given row counts, in order."""
    slots = []
    tag = start_tag % TAGS
    row = start_row % RING_ROWS
    for rows in row_counts:
        slots.append((tag, row))
        tag = (tag + 1) % TAGS
        row = (row + rows) % RING_ROWS
    return slots


# CASES

@dataclass
class Primitive:
    data: int  # prim_data
    beats: list  # attr_data of each beat


@dataclass
class Draw:
    attr_count: int
    cull_mode: int
    primitives: list


@dataclass
class PrimitiveResult:
    setup: Setup
    plane: DepthPlane
    tag: int
    base_row: int
    rows: int
    descriptor: int  # with the cull flag, also for a culled primitive


@dataclass
class CaseResult:
    descriptors: list = field(default_factory=list)  # issued only, in order
    rows: list = field(default_factory=list)  # (row, content) per beat
    causes: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    primitives: list = field(default_factory=list)


def evaluate_case(draws, start_tag=0, start_row=0):
    result = CaseResult()
    counters = {"accepted": 0, "cull_invalid": 0, "cull_zero_area": 0, "cull_face": 0, "issued": 0}
    cause_counter = {
        CAUSE_INVALID: "cull_invalid",
        CAUSE_ZERO_AREA: "cull_zero_area",
        CAUSE_FACE: "cull_face",
    }

    # primitives in acceptance order
    accepted = []
    for draw in draws:
        count = stored_attr_count(draw.attr_count)
        rows = rows_for_count(count)
        for primitive in draw.primitives:
            if len(primitive.beats) != rows:
                raise ValueError(f"primitive has {len(primitive.beats)} beats, count {count} needs {rows}")
            accepted.append((primitive, draw.cull_mode & 3, rows))
    slots = allocate([rows for _, _, rows in accepted], start_tag, start_row)

    for (primitive, cull_mode, rows), (tag, base_row) in zip(accepted, slots):
        setup = position_setup(primitive.data, cull_mode)
        depths = tuple(vertex_words(primitive.data, vertex)[2] for vertex in range(3))
        plane = depth_plane(setup, depths)
        descriptor = pack_descriptor(
            descriptor_values(setup, plane, tag, base_row, rows, id_flags(primitive.data)))

        for beat_index, beat in enumerate(primitive.beats):
            result.rows.append(((base_row + beat_index) % RING_ROWS, lane_row(beat)))

        counters["accepted"] += 1
        result.causes.append(setup.cause)
        if setup.cause == CAUSE_NONE:
            counters["issued"] += 1
            result.descriptors.append(descriptor)
        else:
            counters[cause_counter[setup.cause]] += 1
        result.primitives.append(PrimitiveResult(setup, plane, tag, base_row, rows, descriptor))

    result.counters = counters
    return result
