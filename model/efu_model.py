# ----------------------------------------------------------------------------
# efu_model.py : bit-exact reference model of the EFU datapath
# ----------------------------------------------------------------------------

from collections import namedtuple

MASK64 = (1 << 64) - 1

FUNC_EXP = 0
FUNC_LOG = 1
FUNC_SIN = 2
FUNC_COS = 3

DEFAULT_NAN = 0x7FF8000000000000
POSITIVE_ONE = 0x3FF0000000000000

FLAG_INVALID = 0x10
FLAG_DIVIDE = 0x08
FLAG_OVERFLOW = 0x04
FLAG_UNDERFLOW = 0x02
FLAG_INEXACT = 0x01

# ----------------------------------------------------------------------------
# Index layouts
# ----------------------------------------------------------------------------

COEF_EXP = 0            # 64 sets, one per j
COEF_LOG_MAIN = 64      # 1 set, every rcp entry
COEF_LOG_POSITIVE = 65  # 19 sets, 1 + d with d in (0, 2^-4), b = 4..10
COEF_LOG_NEGATIVE = 84  # 19 sets, 1 + d with d in (-2^-4, 0), b = 4..10
COEF_LOG_SIGNED = 103   # 43 sets, b = 11..53, both signs
COEF_SIN_SEGMENT = 146  # 18 sets, |r| segments 8..25
COEF_SIN_BINADE = 164   # 53 sets, b = 2..28
COEF_SIN_TINY = 217     # 1 set, identity, b >= 29 and pass-through
COEF_COS_SEGMENT = 218  # 26 sets, |r| segments 0..25
COEF_USED = 244

CONST_EXP = 0           # 64 entries, 2^(j/64)
CONST_LOG = 64          # 128 entries, -ln(rcp)
CONST_SIN = 192         # 18 entries, sin of segment centre 8..25
CONST_COS = 210         # 26 entries, cos of segment centre 0..25
CONST_ZERO = 236        # 1 entry, zero
CONST_USED = 237

# subsegment bits per binade
LOG_SUBSEGMENT_BITS = {4: 3, 5: 2, 6: 1, 7: 1, 8: 0, 9: 0, 10: 0}
SIN_SUBSEGMENT_BITS = {2: 4, 3: 3, 4: 2, 5: 1}
SIN_TINY_BINADE = 29

# P alignment codes, by the fraction bits of p
ALIGN_FP64 = 0
ALIGN_FP65 = 1
ALIGN_FP62 = 2
ALIGN_FP59 = 3
ALIGN_FRACTION = {ALIGN_FP64: 64, ALIGN_FP65: 65, ALIGN_FP62: 62, ALIGN_FP59: 59}
ALIGN_SHIFT = {code: 126 - bits for code, bits in ALIGN_FRACTION.items()}


def _binade_offsets(bits_per_binade, first, last):
    offsets = {}
    position = 0
    for binade in range(first, last + 1):
        offsets[binade] = position
        position += 1 << bits_per_binade.get(binade, 0)
    return offsets, position


LOG_NEAR_OFFSET, LOG_NEAR_COUNT = _binade_offsets(LOG_SUBSEGMENT_BITS, 4, 10)
SIN_BINADE_OFFSET, SIN_BINADE_COUNT = _binade_offsets(SIN_SUBSEGMENT_BITS, 2, 28)
assert LOG_NEAR_COUNT == 19 and SIN_BINADE_COUNT == 53

# ----------------------------------------------------------------------------
# Reduction constants
# ----------------------------------------------------------------------------

# Constants are rounded once from 200-bit values computed with integer
# arithmetic, so the model needs no floating-point library.


def _ln2_scaled(bits):
    # ln2 = sum 1/(k 2^k)
    scale = 1 << (bits + 16)
    total = 0
    k = 1
    while True:
        term = scale // (k << k)
        if term == 0:
            break
        total += term
        k += 1
    return (total + (1 << 15)) >> 16


def _pi_scaled(bits):
    # Machin: pi = 16 atan(1/5) - 4 atan(1/239)
    scale = 1 << (bits + 16)

    def arctan_inverse(n):
        total = 0
        power = scale // n
        k = 0
        n2 = n * n
        while power:
            term = power // (2 * k + 1)
            total += -term if k & 1 else term
            power //= n2
            k += 1
        return total

    value = 16 * arctan_inverse(5) - 4 * arctan_inverse(239)
    return (value + (1 << 15)) >> 16


LN2_200 = _ln2_scaled(200)
PI_200 = _pi_scaled(200)

# exp
EXP_X_FRACTION = 80
EXP_INV_LN2 = ((64 << 225) // LN2_200 + 1) >> 1                 # 64/ln2 * 2^24, 31 bits
EXP_LN2_64 = (LN2_200 + (1 << 125)) >> 126                      # ln2/64 * 2^80, 74 bits
EXP_OVERFLOW_BITS = 0x4086300000000000                          # 710.0
EXP_UNDERFLOW_BITS = 0x4087500000000000                         # 746.0

# log
LOG_RCP = []
for _index in range(128):
    # centre of the entry in the folded mantissa, times 256
    _centre = 256 + 2 * _index if _index < 53 else 128 + _index
    LOG_RCP.append(((1 << 25) // _centre + 1) >> 1)             # 2^16 / centre
assert LOG_RCP[0] == 1 << 16
LOG_FOLD_INDEX = 53
LOG_LN2 = (LN2_200 + (1 << 73)) >> 74                           # ln2 * 2^126

# sin, cos
TRIG_X_FRACTION = 142
TRIG_TWO_OVER_PI = ((2 << 231) // PI_200 + 1) >> 1              # 2/pi * 2^30
TRIG_HALF_PI = (PI_200 + (1 << 58)) >> 59                       # pi/2 * 2^142

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack(data):
    sign = data >> 63
    biased = (data >> 52) & 0x7FF
    fraction = data & ((1 << 52) - 1)
    return sign, biased, fraction


def normalized_mantissa(biased, fraction):
    """53-bit mantissa with its leading one at bit 52, and its biased exponent."""
    if biased:
        return (1 << 52) | fraction, biased
    shift = 53 - fraction.bit_length()
    return fraction << shift, 1 - shift


def fixed_point(data, fraction_bits):
    """Operand times 2^fraction_bits, magnitude truncated, then negated."""
    sign, biased, fraction = unpack(data)
    mantissa = ((1 << 52) | fraction) if biased else fraction
    shift = max(biased, 1) - 1075 + fraction_bits
    magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
    return -magnitude if sign else magnitude


# ----------------------------------------------------------------------------
# Multiply-add and polynomial
# ----------------------------------------------------------------------------


def fma(a, b, c):
    """Truncated Baugh-Wooley multiply-add, Y = S[111:48]."""
    a = signed(a, 56)
    b = signed(b, 56)
    c = signed(c, 64)

    # Only the dropped columns i + j < 44 need a bit loop, because the full
    # Baugh-Wooley sum with 2^111 + 2^56 equals a*b modulo 2^112.
    low_a = a & ((1 << 44) - 1)
    dropped = 0
    while low_a:
        i = low_a.bit_length() - 1
        dropped += (b & ((1 << (44 - i)) - 1)) << i
        low_a &= ~(1 << i)

    total = (a * b - dropped + (1 << 48) + (1 << 45) + (c << 48)) & ((1 << 112) - 1)
    return signed(total >> 48, 64)


def polynomial(t, c0, c1, c2, c3, c4, c5, c6):
    """Estrin evaluation in three levels, with c6 the 24-bit stored word."""
    t = signed(t, 56)
    c1 = signed(c1, 56)
    c3 = signed(c3, 56)
    c5 = signed(c5, 56)
    c6_operand = signed(c6, 24) << 32

    # level 1
    t2 = fma(t, t, 0)
    p01 = fma(c1, t, c0)
    p23 = fma(c3, t, c2)
    p45 = fma(c5, t, c4)

    # level 2
    t4 = fma(t2 >> 8, t2 >> 8, 0)
    q0 = fma(p23 >> 8, t2 >> 8, p01)
    q1 = fma(c6_operand, t2 >> 8, p45)

    # level 3
    return fma(q1 >> 8, t4 >> 8, q0)


# ----------------------------------------------------------------------------
# Side-band
# ----------------------------------------------------------------------------

Side = namedtuple("Side", "tag special special_value sign special_flags oor align log_e scale")

SPECIAL_ZERO = 0
SPECIAL_INFINITY = 1
SPECIAL_NAN = 2
SPECIAL_ONE = 3

SIDE_FIELDS = (
    # name            lsb  width
    ("tag",             0,  8),
    ("special",         8,  1),
    ("special_value",   9,  2),
    ("sign",           11,  1),
    ("special_flags",  12,  5),
    ("oor",            17,  1),
    ("align",          18,  2),
    ("log_e",          20,  1),
    ("scale",          21, 12),
)
SIDE_WIDTH = 33


def pack_side(side):
    word = 0
    for name, lsb, width in SIDE_FIELDS:
        word |= (getattr(side, name) & ((1 << width) - 1)) << lsb
    return word


def unpack_side(word):
    values = {}
    for name, lsb, width in SIDE_FIELDS:
        values[name] = (word >> lsb) & ((1 << width) - 1)
    values["scale"] = signed(values["scale"], 12)
    return Side(**values)


def special_side(tag, value, sign, flags):
    return Side(tag, 1, value, sign, flags, 0, 0, 0, 0)


Reduced = namedtuple("Reduced", "t coef_index const_index side")

# ----------------------------------------------------------------------------
# Reduction, edges 1 to 5
# ----------------------------------------------------------------------------


def classify(data, func, threshold, tag=0):
    """Edge 1: special cases and out-of-range. None means the datapath runs."""
    sign, biased, fraction = unpack(data)
    is_nan = biased == 0x7FF and fraction != 0
    is_signaling = is_nan and not (fraction >> 51)
    is_infinity = biased == 0x7FF and fraction == 0
    is_zero = biased == 0 and fraction == 0

    if func > 3:
        return special_side(tag, SPECIAL_NAN, 0, FLAG_INVALID)
    if is_nan:
        return special_side(tag, SPECIAL_NAN, 0, FLAG_INVALID if is_signaling else 0)

    if func == FUNC_EXP:
        if is_infinity:
            return special_side(tag, SPECIAL_INFINITY if not sign else SPECIAL_ZERO, 0, 0)
        if is_zero:
            return special_side(tag, SPECIAL_ONE, 0, 0)
        if not sign and data >= EXP_OVERFLOW_BITS:
            return special_side(tag, SPECIAL_INFINITY, 0, FLAG_OVERFLOW | FLAG_INEXACT)
        if sign and (data & ~(1 << 63)) >= EXP_UNDERFLOW_BITS:
            return special_side(tag, SPECIAL_ZERO, 0, FLAG_UNDERFLOW | FLAG_INEXACT)
        return None

    if func == FUNC_LOG:
        if is_zero:
            return special_side(tag, SPECIAL_INFINITY, 1, FLAG_DIVIDE)
        if sign:
            return special_side(tag, SPECIAL_NAN, 0, FLAG_INVALID)
        if is_infinity:
            return special_side(tag, SPECIAL_INFINITY, 0, 0)
        if data == POSITIVE_ONE:
            return special_side(tag, SPECIAL_ZERO, 0, 0)
        return None

    # sin, cos
    if is_infinity:
        return special_side(tag, SPECIAL_NAN, 0, FLAG_INVALID)
    if is_zero:
        if func == FUNC_SIN:
            return special_side(tag, SPECIAL_ZERO, sign, 0)
        return special_side(tag, SPECIAL_ONE, 0, 0)
    return None


def out_of_range(data, func, threshold):
    sign, biased, fraction = unpack(data)
    return func in (FUNC_SIN, FUNC_COS) and biased != 0x7FF and biased >= threshold


def pass_through(data, tag, oor):
    """Identity set: the operand itself, or sin of a tiny operand."""
    sign, biased, fraction = unpack(data)
    mantissa, exponent = normalized_mantissa(biased, fraction)
    t = (mantissa - (3 << 51)) << 3
    side = Side(tag, 0, 0, sign, 0, oor, ALIGN_FP62, 0, exponent - 1022)
    return Reduced(t, COEF_SIN_TINY, CONST_ZERO, side)


def note(trace, **values):
    if trace is not None:
        trace.update(values)


def reduce_exp(data, tag, trace=None):
    # edge 1: operand in fixed point, 2^-80
    x = fixed_point(data, EXP_X_FRACTION)

    # edge 2: k = round(x 64/ln2) from x at 2^-24
    k = ((x >> 56) * EXP_INV_LN2 + (1 << 47)) >> 48

    # edges 3, 4: r = x - k ln2/64, 2^-80
    r = x - k * EXP_LN2_64
    note(trace, x=x, k=k, r=r)

    # edge 5: t at 2^-59, indexes
    t = r >> 21
    j = k & 63
    side = Side(tag, 0, 0, 0, 0, 0, ALIGN_FP64, 0, k >> 6)
    return Reduced(t, COEF_EXP + j, CONST_EXP + j, side)


def log_near_one(d, tag):
    """Sets for 1 + d with |d| < 2^-4 and E = 0, d exact at 2^-53."""
    binade = 53 - (d if d >= 0 else ~d).bit_length()
    v = d << (binade + 2)
    if binade >= 11:
        side = Side(tag, 0, 0, 0, 0, 0, ALIGN_FP59, 0, -binade)
        return Reduced(v >> 2, COEF_LOG_SIGNED + binade - 11, CONST_ZERO, side)

    bits = LOG_SUBSEGMENT_BITS[binade]
    subsegment = (v >> (54 - bits)) & ((1 << bits) - 1)
    remainder = v & ((1 << (54 - bits)) - 1)
    t = (remainder - (1 << (53 - bits))) << (bits + 1)
    base = COEF_LOG_NEGATIVE if d < 0 else COEF_LOG_POSITIVE
    side = Side(tag, 0, 0, 0, 0, 0, ALIGN_FP62, 0, -binade)
    return Reduced(t, base + LOG_NEAR_OFFSET[binade] + subsegment, CONST_ZERO, side)


def reduce_log(data, tag, trace=None):
    # edge 1: normalize, entry index rounded from 7 fraction bits, fold
    sign, biased, fraction = unpack(data)
    mantissa, biased = normalized_mantissa(biased, fraction)
    entry = ((mantissa - (1 << 52)) + (1 << 44)) >> 45
    fold = 1 if entry >= LOG_FOLD_INDEX else 0
    exponent = biased - 1023 + fold
    index = entry & 127
    d = (mantissa << (1 - fold)) - (1 << 53)
    note(trace, mantissa=mantissa, entry=entry, fold=fold, exponent=exponent, d=d)

    if exponent == 0 and abs(d) < (1 << 49):
        return log_near_one(d, tag)

    # edges 2, 3: r = m rcp - 1 exact, 2^-69
    r = ((mantissa * LOG_RCP[index]) << (1 - fold)) - (1 << 69)
    note(trace, r=r)

    # edge 5: t at 2^-59
    t = r >> 10
    side = Side(tag, 0, 0, 0, 0, 0, ALIGN_FP65, 1, exponent)
    return Reduced(t, COEF_LOG_MAIN, CONST_LOG + index, side)


def reduce_trig(data, func, tag, trace=None):
    # edge 1: operand in fixed point, 2^-142
    x = fixed_point(data, TRIG_X_FRACTION)

    # edge 2: k = round(x 2/pi) from x at 2^-24
    k = ((x >> 118) * TRIG_TWO_OVER_PI + (1 << 53)) >> 54

    # edges 3, 4: r = x - k pi/2, 2^-142, magnitude by ones' complement
    r = x - k * TRIG_HALF_PI
    r_negative = 1 if r < 0 else 0
    magnitude = ~r if r_negative else r
    note(trace, x=x, k=k, r=r, magnitude=magnitude)

    # quadrant, polynomial set and sign
    cosine_set = (func & 1) ^ (k & 1)
    negate = (k >> 1) & 1 if func == FUNC_SIN else ((k >> 1) ^ k) & 1
    sign = negate ^ (0 if cosine_set else r_negative)

    # edge 5: segments of 2^-5 in |r|, centred t at 2^-57
    segment = magnitude >> 137
    centred = ((magnitude & ((1 << 137) - 1)) - (1 << 136)) >> 85
    if cosine_set:
        side = Side(tag, 0, 0, sign, 0, 0, ALIGN_FP64, 0, 0)
        return Reduced(centred, COEF_COS_SEGMENT + segment, CONST_COS + segment, side)
    if segment >= 8:
        side = Side(tag, 0, 0, sign, 0, 0, ALIGN_FP64, 0, 0)
        return Reduced(centred, COEF_SIN_SEGMENT + segment - 8,
                       CONST_SIN + segment - 8, side)

    # edge 5: binades of |r| below 2^-2, t centred in its subsegment
    length = magnitude.bit_length()
    binade = 142 - length
    side = Side(tag, 0, 0, sign, 0, 0, ALIGN_FP62, 0, -binade)
    if binade >= SIN_TINY_BINADE:
        bits = 0
        coef_index = COEF_SIN_TINY
    else:
        bits = SIN_SUBSEGMENT_BITS.get(binade, 0)
        subsegment = (magnitude >> (length - 1 - bits)) & ((1 << bits) - 1)
        coef_index = COEF_SIN_BINADE + SIN_BINADE_OFFSET[binade] + subsegment
    low = length - 2 - bits
    remainder = (magnitude & ((1 << (low + 1)) - 1)) - (1 << low)
    shift = 54 - low
    t = remainder << shift if shift >= 0 else remainder >> -shift
    return Reduced(t, coef_index, CONST_ZERO, side)


def reduce(data, func, threshold=1043, tag=0, trace=None):
    """Reduction unit: t, coefficient index, constant index and side-band.

    A dict passed as trace receives the intermediate values of the steps.
    """
    side = classify(data, func, threshold, tag)
    if side is not None:
        return Reduced(0, 0, 0, side)
    if out_of_range(data, func, threshold):
        return pass_through(data, tag, 1)

    sign, biased, fraction = unpack(data)
    if func == FUNC_EXP:
        return reduce_exp(data, tag, trace)
    if func == FUNC_LOG:
        return reduce_log(data, tag, trace)
    if func == FUNC_SIN and biased < 1023 - SIN_TINY_BINADE:
        return pass_through(data, tag, 0)
    return reduce_trig(data, func, tag, trace)


# ----------------------------------------------------------------------------
# Reconstruction, edges 22 to 25
# ----------------------------------------------------------------------------


def constant_value(const_hi, const_lo):
    return (signed(const_hi, 64) << 64) | (const_lo & MASK64)


def recon(side, p, const_hi, const_lo, trace=None):
    """Reconstruction unit: result, flags and out-of-range bit."""
    if side.special:
        sign = side.sign << 63
        value = {
            SPECIAL_ZERO: 0,
            SPECIAL_INFINITY: 0x7FF0000000000000,
            SPECIAL_NAN: DEFAULT_NAN,
            SPECIAL_ONE: POSITIVE_ONE,
        }[side.special_value]
        return sign | value, side.special_flags, 0

    # edge 22: sum at 2^-126
    total = constant_value(const_hi, const_lo) + (signed(p, 64) << ALIGN_SHIFT[side.align])
    if side.log_e:
        total += side.scale * LOG_LN2
    exponent_offset = 0 if side.log_e else side.scale

    # edge 23: sign and magnitude
    sign = side.sign ^ (1 if total < 0 else 0)
    magnitude = -total if total < 0 else total

    note(trace, total=total, magnitude=magnitude)

    # edge 24: normalize, tininess before rounding
    length = magnitude.bit_length()
    exponent = length - 127 + exponent_offset
    tiny = exponent < -1022
    if tiny:
        shift = -1074 - exponent_offset + 126
    else:
        shift = length - 53

    # edge 25: round to nearest even, pack
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -shift
    flags = FLAG_INEXACT | (FLAG_UNDERFLOW if tiny else 0)
    note(trace, exponent=exponent, tiny=tiny, shift=shift, kept=kept)

    if tiny:
        bits = kept
    else:
        if kept >> 53:
            kept >>= 1
            exponent += 1
        if exponent > 1023:
            bits = 0x7FF0000000000000
            flags |= FLAG_OVERFLOW
        else:
            bits = ((exponent + 1023) << 52) | (kept - (1 << 52))

    result = (sign << 63) | bits
    if side.oor:
        return result, 0, 1
    return result, flags, 0


# ----------------------------------------------------------------------------
# Whole unit
# ----------------------------------------------------------------------------

TABLE_NAMES = ("c0", "c1", "c2", "c3", "c4", "c5", "c6", "const_hi", "const_lo")


def evaluate(data, func, tables, threshold=1043, tag=0, trace=None):
    """One element through the unit: (result, flags, oor, reduced, p)."""
    reduced = reduce(data, func, threshold, tag, trace)
    words = [tables[n][reduced.coef_index] for n in range(7)]
    c6 = words[6] & 0xFFFFFF
    p = polynomial(reduced.t, signed(words[0], 64), words[1], signed(words[2], 64),
                   words[3], signed(words[4], 64), words[5], c6)
    const_hi = tables[7][reduced.const_index]
    const_lo = tables[8][reduced.const_index]
    # the side-band passes through its packed form, so its widths are checked
    side = unpack_side(pack_side(reduced.side))
    result, flags, oor = recon(side, p, const_hi, const_lo, trace)
    return result, flags, oor, reduced, p
