# ----------------------------------------------------------------------------
# operands.py : directed, hard and random operand lists
# ----------------------------------------------------------------------------

import functools
import random
import struct

import efu_model as model

QUIET_NAN = 0x7FF8000000000001
SIGNALING_NAN = 0x7FF0000000000001
POSITIVE_INFINITY = 0x7FF0000000000000
NEGATIVE_INFINITY = 0xFFF0000000000000
POSITIVE_ZERO = 0x0000000000000000
NEGATIVE_ZERO = 0x8000000000000000
SUBNORMALS = (0x0000000000000001, 0x000FFFFFFFFFFFFF, 0x0000000000ABCDEF,
              0x8000000000000001, 0x800FFFFFFFFFFFFF)
MAX_FINITE = 0x7FEFFFFFFFFFFFFF


def bits(x):
    return struct.unpack("<Q", struct.pack("<d", x))[0]


def number(word):
    return struct.unpack("<d", struct.pack("<Q", word))[0]


def neighbours(word, span=1):
    return [word + d for d in range(-span, span + 1) if 0 <= word + d < (1 << 64)]


def nearest_half_pi_multiples(limit_k=667544):
    """Doubles nearest to k pi/2 below 2^20, closest first."""
    pi = model.PI_200
    found = []
    for k in range(1, limit_k + 1):
        value = k * pi
        shift = value.bit_length() - 53
        mantissa = (value + (1 << (shift - 1))) >> shift
        if mantissa >> 53:
            mantissa >>= 1
            shift += 1
        distance = abs((mantissa << shift) - value)
        found.append((distance * (1 << 53) // value, k, mantissa, shift))
    found.sort()
    return [bits(mantissa * 2.0 ** (shift - 201)) for _, _, mantissa, shift in found]


@functools.lru_cache(maxsize=None)
def smallest_remainders(count=8, limit_k=667544):
    """Doubles below 2^20 with the smallest |x - k pi/2|, smallest first.

    The first four reach the binades 60 to 57 of |r|, the deepest there are.
    """
    pi = model.PI_200
    found = []
    for k in range(1, limit_k + 1):
        value = k * pi
        shift = value.bit_length() - 53
        mantissa = (value + (1 << (shift - 1))) >> shift
        if mantissa >> 53:
            mantissa >>= 1
            shift += 1
        found.append((abs((mantissa << shift) - value), k, mantissa, shift))
    found.sort()
    return tuple(bits(mantissa * 2.0 ** (shift - 201)) for _, _, mantissa, shift in found[:count])


# ----------------------------------------------------------------------------
# Directed operands per function
# ----------------------------------------------------------------------------


def exp_directed():
    words = []
    for x in (0.5, 1.0, -1.0, 2.0, 10.0, -10.0, 100.0, -100.0, 700.0, -700.0,
              709.0, 709.78, -708.0, -708.3964185322641, -708.4, -720.0, -740.0,
              -744.44, -745.0, -745.1, 0.0054, -0.0054, 0.0108, 1e-10, -1e-10):
        words.append(bits(x))
    words += neighbours(0x40862E42FEFA39EF, 2)       # largest x below overflow
    words += neighbours(0xC0874910D52D3051, 2)       # smallest subnormal result
    words += neighbours(0xC086232BDD7ABCD2, 2)       # result near 2^-1022
    words += neighbours(bits(709.782712893384), 1)
    for exponent in range(-60, 0, 4):
        words += [bits(2.0 ** exponent), bits(-(2.0 ** exponent))]
    for n in range(-70, 71, 7):
        words += neighbours(bits(n * 0.6931471805599453 / 64), 1)
    return words


def log_directed():
    words = [bits(2.0 ** k) for k in (-1074, -1073, -1022, -1000, -100, -1, 1, 3, 52, 1000, 1023)]
    words += [0x4005BF0A8B145769, MAX_FINITE, 0x0010000000000000, 0x000FFFFFFFFFFFFF,
              0x0000000000000001, 0x0000000000000003]
    for k in (4, 5, 6, 7, 8, 10, 11, 20, 30, 40, 52):
        words += [bits(1 + 2.0 ** -k), bits(1 - 2.0 ** -k), bits(1 + 3 * 2.0 ** -(k + 2)),
                  bits(1 - 3 * 2.0 ** -(k + 2))]
    words += [bits(1 - 2.0 ** -53), bits(1 + 2.0 ** -52)]
    for entry in (0, 1, 2, 52, 53, 54, 64, 100, 126, 127, 128):
        boundary = bits(1 + (entry + 0.5) / 128)
        words += neighbours(boundary, 1)
    words += neighbours(bits(1.0625), 1) + neighbours(bits(0.9375), 1)
    words += neighbours(bits(0.70703125), 1) + neighbours(bits(1.41015625), 1)
    return words


def trig_directed(worst):
    words = []
    for x in range(1, 6):
        words += [bits(float(x)), bits(-float(x))]
    for x in worst[:12]:
        words += neighbours(x, 1)
        words += [w | (1 << 63) for w in neighbours(x, 1)]
    for x in smallest_remainders(4):
        words += [x, x | (1 << 63)]
    for segment in range(0, 27):
        words += neighbours(bits(segment / 32.0), 1)
    for exponent in range(2, 62, 3):
        words += [bits(2.0 ** -exponent), bits(-1.5 * 2.0 ** -exponent)]
    for x in (0.25, 0.7853981633974483, 0.78539816, 1e5, 131071.5, 131072.0,
              1048575.0, 1048575.9999999999, -654321.123):
        words.append(bits(x))
    return words


# ----------------------------------------------------------------------------
# Special-case set
# ----------------------------------------------------------------------------


def special_cases(worst):
    cases = []

    # log at powers of two and at e
    for k in (-1074, -1, 3, 1023):
        cases.append((model.FUNC_LOG, bits(2.0 ** k)))
    cases.append((model.FUNC_LOG, 0x4005BF0A8B145769))

    # sin and cos in every quadrant, both signs of r
    for function in (model.FUNC_SIN, model.FUNC_COS):
        for x in range(1, 6):
            cases += [(function, bits(float(x))), (function, bits(-float(x)))]
        for sign in (0, 1 << 63):
            cases += [(function, sign | bits(2.0 ** -20)), (function, sign | bits(3 * 2.0 ** -30))]
            for k in (1, 2, 3):
                nearest = bits(k * 1.5707963267948966)
                for word in neighbours(nearest, 2):
                    cases.append((function, sign | word))

    # relative accuracy near log(1), sin(0) and cos(pi/2)
    for k in range(8, 53):
        cases.append((model.FUNC_LOG, bits(1 + 2.0 ** -k)))
        cases.append((model.FUNC_LOG, bits(1 - 2.0 ** -k)))
        cases.append((model.FUNC_SIN, bits(2.0 ** -k)))
    for delta in range(-3, 4):
        cases.append((model.FUNC_COS, bits(1.5707963267948966) + delta))
    for k in range(8, 31):
        cases.append((model.FUNC_COS, bits(1.5707963267948966 + 2.0 ** -k)))
    for x in worst[:4]:
        cases += [(model.FUNC_SIN, x), (model.FUNC_COS, x)]

    # infinities, NaNs, zeros and subnormals for every function
    for function in range(4):
        for word in (POSITIVE_INFINITY, NEGATIVE_INFINITY, QUIET_NAN, SIGNALING_NAN,
                     QUIET_NAN | (1 << 63), POSITIVE_ZERO, NEGATIVE_ZERO) + SUBNORMALS:
            cases.append((function, word))
    cases += [(model.FUNC_EXP, bits(710.0)), (model.FUNC_EXP, bits(-746.0)),
              (model.FUNC_EXP, MAX_FINITE), (model.FUNC_EXP, MAX_FINITE | (1 << 63)),
              (model.FUNC_LOG, bits(-1.0)), (model.FUNC_LOG, bits(1.0))]

    # reserved function codes
    for function in range(4, 8):
        for word in (bits(1.0), POSITIVE_ZERO, QUIET_NAN, SIGNALING_NAN, POSITIVE_INFINITY):
            cases.append((function, word))

    cases += out_of_range_cases()
    return cases


def out_of_range_cases():
    cases = []
    for function in (model.FUNC_SIN, model.FUNC_COS):
        for power in (17, 20):
            for word in neighbours(bits(2.0 ** power), 2):
                cases += [(function, word), (function, word | (1 << 63))]
        for word in (bits(1e300), MAX_FINITE, bits(3.0e6), bits(200000.0)):
            cases += [(function, word), (function, word | (1 << 63))]
    return cases


def stepping_b_cases(seed=16):
    """Out-of-range set for the 2^17 and 2^20 thresholds, with every binade up to 2^20."""
    generator = random.Random(seed)
    cases = out_of_range_cases()
    seen = set(cases)
    for function in (model.FUNC_SIN, model.FUNC_COS):
        for power in range(16, 21):
            first = bits(2.0 ** power)
            last = bits(2.0 ** (power + 1)) - 1
            words = [first, first + 1, bits(1.5 * 2.0 ** power), last - 1, last]
            words += [generator.randrange(first, last + 1) for _ in range(2)]
            for word in words:
                for signed in (word, word | (1 << 63)):
                    if (function, signed) not in seen:
                        seen.add((function, signed))
                        cases.append((function, signed))
    return cases


# ----------------------------------------------------------------------------
# Random operands
# ----------------------------------------------------------------------------


def random_operand(function, generator):
    if function == model.FUNC_EXP:
        choice = generator.random()
        if choice < 0.6:
            return bits(generator.uniform(-745.0, 709.7))
        if choice < 0.8:
            return bits(generator.uniform(-1.0, 1.0) * 2.0 ** -generator.uniform(0, 60))
        return bits(generator.uniform(-745.2, -700.0))
    if function == model.FUNC_LOG:
        choice = generator.random()
        if choice < 0.5:
            return generator.randrange(0x0000000000000001, 0x7FF0000000000000)
        if choice < 0.75:
            return bits(generator.uniform(0.7, 1.42))
        return bits(1 + generator.uniform(-1.0, 1.0) * 2.0 ** -generator.uniform(3, 53))
    choice = generator.random()
    if choice < 0.4:
        return bits(generator.uniform(-8.0, 8.0))
    if choice < 0.6:
        return bits(generator.uniform(-1.0, 1.0) * 2.0 ** -generator.uniform(0, 40))
    return bits(generator.uniform(-131071.0, 131071.0))


def random_operands(function, count, seed):
    generator = random.Random(seed)
    return [random_operand(function, generator) for _ in range(count)]


def workload(count, seed):
    generator = random.Random(seed)
    cases = []
    while len(cases) < count:
        function = generator.randrange(4)
        word = random_operand(function, generator)
        side = model.classify(word, function, 1043)
        if side is None and not model.out_of_range(word, function, 1040):
            cases.append((function, word))
    return cases
