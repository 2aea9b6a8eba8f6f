import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402

COUNT = 4096

SPECIALS = [
    0x00000000, 0x80000000,                  # zeros
    0x00000001, 0x807FFFFF, 0x00400000,      # subnormals
    0x00800000, 0x80800000, 0x00800001,      # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,      # largest normals
    0x7F800000, 0xFF800000,                  # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001,      # NaNs, one of them signalling
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x4B000000, 0x4B000001, 0x33800000, 0x34000000,
]


def random_normal(rng, exponent_low=1, exponent_high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(exponent_low, exponent_high) << 23) | rng.getrandbits(23)


def near(rng, x):
    """An operand within a few units in the last place of x, for cancellation."""
    return (x + rng.randint(-4, 4)) & 0xFFFFFFFF


def near_exponent(rng, x):
    exponent = min(254, max(1, fp32.exponent_of(x) + rng.randint(-26, 26)))
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def operand_pair(rng, kind):
    if kind == 0:
        return rng.choice(SPECIALS), rng.choice(SPECIALS)
    if kind == 1:
        a0 = random_normal(rng)
        return a0, near(rng, a0)
    if kind == 2:
        a0 = random_normal(rng)
        return a0, near_exponent(rng, a0)
    if kind == 3:
        a0 = random_normal(rng, 1, 30)
        return a0, random_normal(rng, 1, 30)
    if kind == 4:
        a0 = random_normal(rng, 225, 254)
        return a0, random_normal(rng, 225, 254)
    return rng.getrandbits(32), rng.getrandbits(32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    words = [COUNT]
    for index in range(COUNT):
        kind = 0 if index < 512 else rng.randint(0, 5)
        a0, a1 = operand_pair(rng, kind)
        a2 = operand_pair(rng, kind)[1] if rng.getrandbits(1) else near(rng, a0)
        words += [a0, a1, a2, fp32.sub(a1, a0), fp32.sub(a2, a0)]

    Path(arguments.output).write_text("".join(f"{word:08x}\n" for word in words))


if __name__ == "__main__":
    main()
