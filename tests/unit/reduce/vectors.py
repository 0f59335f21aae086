#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vectors.py : efu_reduce unit test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import efu_model as model
import operands

T_W = 56
INDEX_W = 8

# Closest approach to a multiple of pi/2 below 2^20 (k = 29), from the
# numeric description, section 4.3, and its doublings.
TRIG_CLOSEST = 0x4046C6CBC45DC8DE


def side_width():
    path = os.path.join(ROOT, "rtl", "efu_side.vh")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[:2] == ["`define", "EFU_SIDE_W"]:
                return int(words[2])
    raise SystemExit("EFU_SIDE_W not found in %s" % path)


def threshold_cases(threshold):
    cases = []
    for function in (model.FUNC_SIN, model.FUNC_COS):
        for biased in (threshold - 1, threshold):
            for fraction in (0, 1, (1 << 52) - 1):
                word = (biased << 52) | fraction
                cases += [(function, word), (function, word | (1 << 63))]
    return cases


def directed_cases():
    nearest = operands.nearest_half_pi_multiples()
    cases = operands.special_cases(nearest)
    cases += [(model.FUNC_EXP, word) for word in operands.exp_directed()]
    cases += [(model.FUNC_LOG, word) for word in operands.log_directed()]
    for function in (model.FUNC_SIN, model.FUNC_COS):
        cases += [(function, word) for word in operands.trig_directed(nearest)]
        for doubling in range(0, 15):
            word = TRIG_CLOSEST + (doubling << 52)
            cases += [(function, word), (function, word | (1 << 63))]
    for k in range(1, 54):
        cases.append((model.FUNC_LOG, operands.bits(1 + 2.0 ** -k)))
        cases.append((model.FUNC_LOG, operands.bits(1 - 2.0 ** -k)))
        cases.append((model.FUNC_SIN, operands.bits(2.0 ** -k)))
        cases.append((model.FUNC_SIN, operands.bits(-(2.0 ** -k))))
    for exponent in range(0, 2048, 16):
        for function in range(4):
            cases.append((function, (exponent << 52) | 0x5555555555555))
    return cases


def random_cases(count, seed):
    generator = random.Random(seed)
    cases = []
    for function in range(4):
        words = operands.random_operands(function, count, seed + function)
        cases += [(function, word) for word in words]
        cases += [(function, generator.getrandbits(64)) for _ in range(count // 8)]
    for function in range(4, 8):
        cases += [(function, generator.getrandbits(64)) for _ in range(4)]
    generator.shuffle(cases)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--threshold", type=int, default=1043)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip bit 0 of t in this expected vector")
    arguments = parser.parse_args()

    width = side_width()
    if width != model.SIDE_WIDTH:
        raise SystemExit("side-band width %d in efu_side.vh, %d in the model" % (width, model.SIDE_WIDTH))

    cases = directed_cases() + threshold_cases(arguments.threshold)
    cases += random_cases(arguments.count, arguments.seed)

    generator = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(arguments.out, "expected.hex"), "w") as expected:
        for number, (function, word) in enumerate(cases):
            tag = generator.getrandbits(8)
            reduced = model.reduce(word, function, arguments.threshold, tag)
            t = reduced.t & ((1 << T_W) - 1)
            if number == arguments.corrupt:
                t ^= 1
            packed = (model.pack_side(reduced.side) << 72) | (reduced.const_index << 64) \
                | (reduced.coef_index << 56) | t
            stimulus.write("%x%02x%016x\n" % (function, tag, word))
            expected.write("%x\n" % packed)
    with open(os.path.join(arguments.out, "count.hex"), "w") as stream:
        stream.write("%08x\n" % len(cases))
    print("%d vectors, threshold %d, seed %d" % (len(cases), arguments.threshold, arguments.seed))


if __name__ == "__main__":
    main()
