# ----------------------------------------------------------------------------
# fit.py : coefficient and constant table generation
# ----------------------------------------------------------------------------

import mpmath as mp

import efu_model as model

mp.mp.prec = 256

# weight of each coefficient word in P: C_i T^i / 2^SHIFT[i]
SHIFT = (0, 48, 112, 160, 224, 272, 296)
WIDTH = (64, 56, 64, 56, 64, 56, 24)
NODES = 40


def chebyshev_coefficients(values, degree):
    count = len(values)
    coefficients = []
    for k in range(degree + 1):
        total = mp.mpf(0)
        for j, value in enumerate(values):
            total += value * mp.cos(mp.pi * k * (j + mp.mpf(0.5)) / count)
        coefficients.append(total * 2 / count)
    coefficients[0] /= 2
    return coefficients


def chebyshev_to_monomial(coefficients):
    # T_{k+1} = 2u T_k - T_{k-1}, as monomial lists
    degree = len(coefficients) - 1
    previous = [mp.mpf(1)] + [mp.mpf(0)] * degree
    current = [mp.mpf(0), mp.mpf(1)] + [mp.mpf(0)] * (degree - 1) if degree else previous
    result = [coefficients[0] * x for x in previous]
    for k in range(1, degree + 1):
        result = [r + coefficients[k] * c for r, c in zip(result, current)]
        following = [mp.mpf(0)] * (degree + 1)
        for i in range(degree):
            following[i + 1] += 2 * current[i]
        following = [f - p for f, p in zip(following, previous)]
        previous, current = current, following
    return result


def fit_set(function, t_low, t_high, offset=mp.mpf(0)):
    """Integer coefficient words for P(T) ~ function(T + offset)."""
    centre = mp.mpf(t_low + t_high) / 2
    half = mp.mpf(t_high - t_low) / 2
    nodes = [centre + half * mp.cos(mp.pi * (j + mp.mpf(0.5)) / NODES) for j in range(NODES)]
    targets = [function(node + offset) for node in nodes]

    # highest coefficient first, each rounded and the rest refitted
    words = [0] * 7
    for degree in range(6, -1, -1):
        residual = []
        for node, target in zip(nodes, targets):
            value = target
            for i in range(degree + 1, 7):
                value -= words[i] * node ** i / mp.mpf(2) ** SHIFT[i]
            residual.append(value)
        # fit in the variable u = (T - centre) / half, then expand in T
        u_coefficients = chebyshev_to_monomial(chebyshev_coefficients(residual, degree))
        t_coefficients = [mp.mpf(0)] * (degree + 1)
        for i, a in enumerate(u_coefficients):
            # a (T - centre)^i / half^i
            for m in range(i + 1):
                t_coefficients[m] += a * mp.binomial(i, m) * (-centre) ** (i - m) / half ** i
        word = int(mp.nint(t_coefficients[degree] * mp.mpf(2) ** SHIFT[degree]))
        limit = 1 << (WIDTH[degree] - 1)
        words[degree] = max(-limit, min(limit - 1, word))
    return words


def correct_offset(words, function, t_low, t_high, offset):
    """Move c0 by the mean error of the bit-exact array over sample points."""
    samples = [t_low + (t_high - t_low) * k // 63 for k in range(64)]
    total = 0
    for t in samples:
        p = model.polynomial(t, words[0], words[1], words[2], words[3], words[4],
                             words[5], words[6] & 0xFFFFFF)
        total += function(mp.mpf(t) + offset) - p
    words[0] += int(mp.nint(total / len(samples)))
    return words


def refine(words, function, t_low, t_high, offset):
    """Fold the bit-exact array's systematic error back into c0, c1 and c2."""
    centre = mp.mpf(t_low + t_high) / 2
    half = mp.mpf(t_high - t_low) / 2
    nodes = [int(centre + half * mp.cos(mp.pi * (j + mp.mpf(0.5)) / NODES)) for j in range(NODES)]
    errors = []
    for t in nodes:
        p = model.polynomial(t, words[0], words[1], words[2], words[3], words[4],
                             words[5], words[6] & 0xFFFFFF)
        errors.append(function(mp.mpf(t) + offset) - p)
    u_coefficients = chebyshev_to_monomial(chebyshev_coefficients(errors, 2))
    t_coefficients = [mp.mpf(0)] * 3
    for i, a in enumerate(u_coefficients):
        for m in range(i + 1):
            t_coefficients[m] += a * mp.binomial(i, m) * (-centre) ** (i - m) / half ** i
    for i in range(3):
        words[i] += int(mp.nint(t_coefficients[i] * mp.mpf(2) ** SHIFT[i]))
    return words


def constant_words(value):
    scaled = int(mp.nint(value * mp.mpf(2) ** 126))
    return (scaled >> 64) & model.MASK64, scaled & model.MASK64


def store(tables, index, words):
    for n in range(7):
        if n == 6:
            tables[6][index] = words[6] & 0xFFFFFFFF
        else:
            tables[n][index] = words[n] & model.MASK64


def make_set(tables, index, function, t_low, t_high, truncated):
    offset = mp.mpf(0.5) if truncated else mp.mpf(0)
    words = fit_set(function, t_low, t_high, offset)
    words = refine(words, function, t_low, t_high, offset)
    words = correct_offset(words, function, t_low, t_high, offset)
    store(tables, index, words)


def build_tables():
    tables = [[0] * 256 for _ in range(9)]
    two = mp.mpf(2)

    # exp
    t_limit = int(mp.ceil(mp.log(2) / 128 * (1 + two ** -10) * two ** 59))
    for j in range(64):
        scale = two ** (mp.mpf(j) / 64)
        make_set(tables, model.COEF_EXP + j,
                 lambda t, s=scale: s * mp.expm1(t * two ** -59) * two ** 64,
                 -t_limit, t_limit, True)
        hi, lo = constant_words(scale)
        tables[7][model.CONST_EXP + j], tables[8][model.CONST_EXP + j] = hi, lo

    # log main set and reciprocal constants
    make_set(tables, model.COEF_LOG_MAIN,
             lambda t: mp.log1p(t * two ** -59) * two ** 65,
             -(1 << 51), (1 << 51) - 1, True)
    for index in range(128):
        hi, lo = constant_words(-mp.log(mp.mpf(model.LOG_RCP[index]) / 2 ** 16))
        tables[7][model.CONST_LOG + index], tables[8][model.CONST_LOG + index] = hi, lo

    # log near one, per sign and subsegment
    for negative, base in ((0, model.COEF_LOG_POSITIVE), (1, model.COEF_LOG_NEGATIVE)):
        for binade, bits in model.LOG_SUBSEGMENT_BITS.items():
            for sub in range(1 << bits):
                start = (-1 if negative else mp.mpf(0.5)) + sub * two ** -(bits + 1)
                centre = start + two ** -(bits + 2)
                make_set(tables, base + model.LOG_NEAR_OFFSET[binade] + sub,
                         lambda t, b=binade, c=centre, q=bits:
                             two ** b * mp.log1p(two ** -b * (c + t * two ** -(56 + q))) * two ** 62,
                         -(1 << 54), (1 << 54) - 1, False)
    for binade in range(11, 54):
        make_set(tables, model.COEF_LOG_SIGNED + binade - 11,
                 lambda t, b=binade: two ** b * mp.log1p(two ** -b * t * two ** -53) * two ** 59,
                 -(1 << 53), (1 << 53) - 1, False)

    # sin and cos segments
    for segment in range(26):
        centre = (segment + mp.mpf(0.5)) / 32
        make_set(tables, model.COEF_COS_SEGMENT + segment,
                 lambda t, c=centre: (mp.cos(c + t * two ** -57) - mp.cos(c)) * two ** 64,
                 -(1 << 51), (1 << 51) - 1, True)
        hi, lo = constant_words(mp.cos(centre))
        tables[7][model.CONST_COS + segment], tables[8][model.CONST_COS + segment] = hi, lo
        if segment >= 8:
            make_set(tables, model.COEF_SIN_SEGMENT + segment - 8,
                     lambda t, c=centre: (mp.sin(c + t * two ** -57) - mp.sin(c)) * two ** 64,
                     -(1 << 51), (1 << 51) - 1, True)
            hi, lo = constant_words(mp.sin(centre))
            tables[7][model.CONST_SIN + segment - 8] = hi
            tables[8][model.CONST_SIN + segment - 8] = lo

    # sin binades
    for binade in range(2, model.SIN_TINY_BINADE):
        bits = model.SIN_SUBSEGMENT_BITS.get(binade, 0)
        for sub in range(1 << bits):
            centre = mp.mpf(0.5) + (sub + mp.mpf(0.5)) * two ** -(bits + 1)
            make_set(tables, model.COEF_SIN_BINADE + model.SIN_BINADE_OFFSET[binade] + sub,
                     lambda t, b=binade, c=centre, q=bits:
                         two ** b * mp.sin(two ** -b * (c + t * two ** -(56 + q))) * two ** 62,
                     -(1 << 54), (1 << 54) - 1, True)

    # identity, p = v - 2^-62 for exact t
    words = [3 << 60, 1 << 54, 0, 0, 0, 0, 0]
    words[0] -= model.polynomial(0, words[0], words[1], 0, 0, 0, 0, 0) - (3 << 60) + 1
    store(tables, model.COEF_SIN_TINY, words)

    return tables
