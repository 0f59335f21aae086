#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reference.py : multiply-add and polynomial vectors for the array tests
# ----------------------------------------------------------------------------
"""Expected multiply-add and polynomial results, as hexadecimal lines.

The multiply-add is that of the Tamarack-EFU Specification, section 3.1, and
the polynomial that of its section 3.2.
"""

import argparse
import os
import random

MASK56 = (1 << 56) - 1
MASK64 = (1 << 64) - 1
MASK112 = (1 << 112) - 1
LOW_COLUMN = 44
CONSTANT = (1 << 111) + (1 << 56) + (1 << 48) + (1 << 45)


def fma(a, b, c):
    """Y = FMA(A, B, C) on bit patterns, column by column as defined."""
    total = CONSTANT + (c << 48)
    for j in range(56):
        b_bit = (b >> j) & 1
        for i in range(max(0, LOW_COLUMN - j), 56):
            bit = ((a >> i) & 1) & b_bit
            if (i == 55) != (j == 55):
                bit ^= 1
            total += bit << (i + j)
    return (total & MASK112) >> 48


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def fma_by_product(a, b, c):
    """The same sum from the signed product less the dropped columns."""
    dropped = 0
    for j in range(LOW_COLUMN):
        if (b >> j) & 1:
            dropped += (a & ((1 << (LOW_COLUMN - j)) - 1)) << j
    total = signed(a, 56) * signed(b, 56) + (c << 48) + (1 << 48) + (1 << 45) - dropped
    return (total & MASK112) >> 48


def polynomial(t, c0, c1, c2, c3, c4, c5, c6):
    t2 = fma(t, t, 0)
    p01 = fma(c1, t, c0)
    p23 = fma(c3, t, c2)
    p45 = fma(c5, t, c4)
    t4 = fma(t2 >> 8, t2 >> 8, 0)
    q0 = fma(p23 >> 8, t2 >> 8, p01)
    q1 = fma(c6 << 32, t2 >> 8, p45)
    return fma(q1 >> 8, t4 >> 8, q0)


def corner_operands():
    values = [0, 1, MASK56, (1 << 55) - 1, 1 << 55, 1 << 54,
              0x55555555555555, 0xAAAAAAAAAAAAAA, (1 << 55) + 1]
    return values


def multiply_vectors(rng, count):
    vectors = []
    corners = corner_operands()
    addends = [0, MASK64, (1 << 63) - 1, 1 << 63, 1, 0x5555555555555555]

    for a in corners:
        for b in corners:
            vectors.append((a, b, rng.choice(addends)))

    # each inverted bit of the Baugh-Wooley form, set and clear
    for index in range(56):
        single = 1 << index
        vectors.append((single, 1 << 55, 0))
        vectors.append((1 << 55, single, 0))
        vectors.append((single, MASK56, 0))
        vectors.append((MASK56, single, 0))
        vectors.append((MASK56 ^ single, 1 << 55, 0))
        vectors.append((1 << 55, MASK56 ^ single, 0))

    for _ in range(count):
        a = rng.getrandbits(56)
        b = rng.getrandbits(56)
        c = rng.getrandbits(64) if rng.random() < 0.8 else 0
        vectors.append((a, b, c))
        vectors.append((b, a, c))

    return [(a, b, c, fma(a, b, c)) for a, b, c in vectors]


def element_vectors(rng, count):
    vectors = []
    for index in range(count):
        if index < 4:
            fill = [0, MASK64, 1 << 63, 0x5555555555555555][index]
            words = [fill & MASK56] + [fill & mask for mask in
                                       (MASK64, MASK56, MASK64, MASK56, MASK64, MASK56, 0xFFFFFF)]
        else:
            words = [rng.getrandbits(56), rng.getrandbits(64), rng.getrandbits(56),
                     rng.getrandbits(64), rng.getrandbits(56), rng.getrandbits(64),
                     rng.getrandbits(56), rng.getrandbits(24)]
        vectors.append(tuple(words) + (polynomial(*words),))
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/array")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--flip", type=int, default=-1,
                        help="invert bit 0 of this expected product, to see the test fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)

    # the column sum must match the signed product with the dropped columns taken off
    for _ in range(200):
        a, b, c = rng.getrandbits(56), rng.getrandbits(56), rng.getrandbits(64)
        assert fma(a, b, c) == fma_by_product(a, b, c)
        assert fma(a, b, c) == fma(b, a, c)

    products = multiply_vectors(rng, args.count)
    elements = element_vectors(rng, args.count // 4)

    if 0 <= args.flip < len(products):
        a, b, c, y = products[args.flip]
        products[args.flip] = (a, b, c, y ^ 1)
    if 0 <= args.flip < len(elements):
        elements[args.flip] = elements[args.flip][:8] + (elements[args.flip][8] ^ 1,)

    # the testbenches take a row of all ones as the end of the file
    assert all((a, b, c, y) != (MASK56, MASK56, MASK64, MASK64) for a, b, c, y in products)
    assert all(element[0] != MASK56 or element[8] != MASK64 for element in elements)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "mul_vectors.hex"), "w") as handle:
        for a, b, c, y in products:
            handle.write(f"{a:014x}{b:014x}{c:016x}{y:016x}\n")
    with open(os.path.join(args.out, "array_vectors.hex"), "w") as handle:
        for t, c0, c1, c2, c3, c4, c5, c6, p in elements:
            handle.write(f"{t:014x}{c0:016x}{c1:014x}{c2:016x}{c3:014x}"
                         f"{c4:016x}{c5:014x}{c6:06x}{p:016x}\n")

    print(f"{len(products)} products and {len(elements)} elements written to {args.out}")


if __name__ == "__main__":
    main()
