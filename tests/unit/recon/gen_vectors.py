# ----------------------------------------------------------------------------
# gen_vectors.py : reconstruction unit vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import math
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import efu_model as model  # noqa: E402

TABLE_FILE = ROOT / "tests" / "cases" / "tables.hex"
CASE_FILES = sorted((ROOT / "tests" / "cases").glob("vectors_*.hex"))

MASK64 = (1 << 64) - 1
THRESHOLD_A = 1043

# vector word, as read by tb_recon.v
TAG_LSB = 0
OOR_LSB = 8
FLAGS_LSB = 12
RESULT_LSB = 20
CONST_LO_LSB = 84
CONST_HI_LSB = 148
P_LSB = 212
SIDE_LSB = 276


def bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def double(word):
    return struct.unpack("<d", struct.pack("<Q", word))[0]


def load_tables(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    if len(words) != 9 * 256:
        raise SystemExit(f"{path}: {len(words)} words, expected {9 * 256}")
    return [words[256 * table:256 * (table + 1)] for table in range(9)]


def case_operands():
    operands = []
    for path in CASE_FILES:
        if path.name == "vectors_oor_b.hex":
            continue
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not line.startswith("//"):
                operands.append((int(fields[0], 16), int(fields[1], 16)))
    return operands


# ----------------------------------------------------------------------------
# Operands
# ----------------------------------------------------------------------------


def neighbours(word, count=3):
    return [(word + step) & MASK64 for step in range(-count, count + 1)]


def exp_operands():
    words = [bits(x) for x in (1.0, -1.0, 0.5, 1e-300, -1e-300, 2.0 ** -60, math.log(2.0),
                               10.0, -10.0, 100.0, -100.0, 700.0, -700.0)]
    words += [0x0000000000000000, 0x8000000000000000]
    # largest finite result and the overflow found by reconstruction
    words += neighbours(0x40862E42FEFA39EF, 4)
    words += [0x40862FFFFFFFFFFF, 0x4086300000000000, 0x4086200000000000]
    # edge of the normal range, the smallest subnormal, and rounding to zero
    words += neighbours(0xC086232BDD7ABCD2, 4)
    words += neighbours(0xC0874385446D71C3, 2)
    words += neighbours(0xC0874910D52D3051, 3)
    words += [0xC0874FFFFFFFFFFF, 0xC087500000000000, bits(-745.0), bits(-740.0),
              bits(-730.0), bits(-720.0), bits(-709.0), bits(-708.5), bits(-708.0)]
    return [(model.FUNC_EXP, word) for word in words]


def log_operands():
    words = [bits(2.0 ** k) for k in (-1074, -1073, -1060, -1050, -1023, -1022, -1021,
                                      -1000, -500, -2, -1, 1, 2, 3, 10, 100, 1000,
                                      1022, 1023)]
    words += [bits(math.e), bits(10.0), bits(0.75), bits(1.4), bits(0.7), bits(1.5)]
    words += [bits(1.0 + 2.0 ** -k) for k in range(1, 53)]
    words += [bits(1.0 - 2.0 ** -k) for k in range(1, 54)]
    words += [0x3FF0000000000000, 0x7FEFFFFFFFFFFFFF, 0x0010000000000000,
              0x000FFFFFFFFFFFFF, 0x0000000000000001, 0x0000000000000003]
    return [(model.FUNC_LOG, word) for word in words]


def trig_operands():
    values = [x / 4.0 for x in range(-20, 21)]
    values += [k * math.pi / 2.0 + delta for k in range(0, 8) for delta in (-1e-9, 0.0, 1e-9)]
    values += [2.0 ** -k for k in range(1, 64, 3)]
    values += [-(2.0 ** -k) for k in range(2, 64, 5)]
    values += [2.0 ** -1022, 2.0 ** -1074, -(2.0 ** -1030), 1e-310, 1e5, -1e5]
    values += [45.553093477052, 2.0 ** 20 - 1.0, 2.0 ** 20, -(2.0 ** 20), 1e300, -1e300]
    words = [bits(x) for x in values]
    words += [0x412FFFFFFFFFFFFF, 0x4130000000000000, 0x000FFFFFFFFFFFFF]
    return [(func, word) for func in (model.FUNC_SIN, model.FUNC_COS) for word in words]


def special_operands():
    words = [0x7FF8000000000000, 0xFFF8000000000000, 0x7FF0000000000001,
             0x7FF4000000000000, 0x7FF0000000000000, 0xFFF0000000000000,
             0x0000000000000000, 0x8000000000000000, bits(-1.0), 0x8000000000000001]
    operands = [(func, word) for func in range(4) for word in words]
    operands += [(func, word) for func in range(4, 8) for word in (bits(1.0), 0x7FF8000000000000)]
    return operands


def random_operands(generator, count):
    operands = []
    for _ in range(count):
        func = generator.randrange(4)
        if func == model.FUNC_EXP:
            word = bits(generator.uniform(-746.0, 710.0))
        elif func == model.FUNC_LOG:
            word = generator.getrandbits(63)
        else:
            exponent = generator.randrange(900, 1050)
            word = (generator.getrandbits(1) << 63) | (exponent << 52) | generator.getrandbits(52)
        operands.append((func, word))
    return operands


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------


def operand_vector(func, word, tables, tag, generator):
    result, flags, oor, reduced, p = model.evaluate(word, func, tables, THRESHOLD_A, tag)
    const_hi = tables[7][reduced.const_index]
    const_lo = tables[8][reduced.const_index]
    if reduced.side.special:
        # reconstruction must ignore p and the constants of a special element
        p = generator.getrandbits(64)
        const_hi = generator.getrandbits(64)
        const_lo = generator.getrandbits(64)
    return model.pack_side(reduced.side), p & MASK64, const_hi, const_lo, result, flags, oor


def side_vector(generator, tag):
    """A side-band, p and constant outside the reachable set, for full coverage."""
    align = generator.randrange(4)
    log_e = generator.randrange(2)
    choice = generator.randrange(4)
    if choice == 0:
        scale = generator.randrange(-2048, 2048)
    elif choice == 1:
        scale = generator.randrange(-1080, -1015)
    elif choice == 2:
        scale = generator.randrange(1015, 1030)
    else:
        scale = generator.randrange(-60, 60)
    side = model.Side(tag, 0, 0, generator.randrange(2), 0, generator.randrange(8) == 0,
                      align, log_e, scale)
    p = generator.getrandbits(64 - generator.randrange(40))
    if generator.randrange(2):
        p = -p
    constant = generator.getrandbits(128 - generator.randrange(60))
    if generator.randrange(2):
        constant = -constant
    const_hi = (constant >> 64) & MASK64
    const_lo = constant & MASK64
    result, flags, oor = model.recon(side, p & MASK64, const_hi, const_lo)
    return model.pack_side(side), p & MASK64, const_hi, const_lo, result, flags, oor


def edge_vectors(tag_base):
    """Rounding edges placed directly in the constant, with p = 0."""
    cases = []
    # ties to even and just above, normal range (e = 0, rounded at bit 74)
    for fraction in (0, 1, 2, (1 << 52) - 1):
        for below in (0, 1):
            cases.append((0, (((1 << 52) | fraction) << 74) | (1 << 73) | below))
    # tiny results at e = -1023, rounded at bit 75, up to the smallest normal
    for kept in ((1 << 52) - 1, (1 << 52) - 2, 1, 0):
        for below in (0, 1):
            cases.append((-1023, (kept << 75) | (1 << 74) | below))
    # largest finite, and overflow by the rounding carry
    cases.append((1023, ((1 << 53) - 1) << 74))
    cases.append((1023, (((1 << 53) - 1) << 74) | (1 << 73)))
    cases.append((1024, 1 << 126))

    vectors = []
    for index, (scale, constant) in enumerate(cases):
        for sign in (0, 1):
            tag = (tag_base + len(vectors)) & 0xFF
            value = -constant if sign else constant
            side = model.Side(tag, 0, 0, 0, 0, 0, model.ALIGN_FP64, 0, scale)
            const_hi = (value >> 64) & MASK64
            const_lo = value & MASK64
            result, flags, oor = model.recon(side, 0, const_hi, const_lo)
            vectors.append((model.pack_side(side), 0, const_hi, const_lo, result, flags, oor, tag))
    return vectors


def total_is_zero(side_word, p, const_hi, const_lo):
    side = model.unpack_side(side_word)
    if side.special:
        return False
    total = model.constant_value(const_hi, const_lo)
    total += model.signed(p, 64) << model.ALIGN_SHIFT[side.align]
    if side.log_e:
        total += side.scale * model.LOG_LN2
    return total == 0


def pack_vector(side_word, p, const_hi, const_lo, result, flags, oor, tag):
    return ((side_word << SIDE_LSB) | (p << P_LSB) | (const_hi << CONST_HI_LSB)
            | (const_lo << CONST_LO_LSB) | (result << RESULT_LSB) | (flags << FLAGS_LSB)
            | (oor << OOR_LSB) | (tag << TAG_LSB))


def main():
    parser = argparse.ArgumentParser(description="reconstruction unit vectors")
    parser.add_argument("--out", default=str(ROOT / "build" / "recon"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=1500)
    parser.add_argument("--side", type=int, default=1500)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    tables = load_tables(TABLE_FILE)

    operands = (exp_operands() + log_operands() + trig_operands() + special_operands()
                + case_operands() + random_operands(generator, arguments.random))

    vectors = []
    counts = {"special": 0, "oor": 0, "tiny": 0, "overflow": 0, "side-band only": 0}
    for func, word in operands:
        tag = len(vectors) & 0xFF
        vector = operand_vector(func, word, tables, tag, generator)
        vectors.append(vector + (tag,))
        side = model.unpack_side(vector[0])
        counts["special"] += side.special
        counts["oor"] += vector[6]
        counts["tiny"] += bool(vector[5] & model.FLAG_UNDERFLOW) and not side.special
        counts["overflow"] += bool(vector[5] & model.FLAG_OVERFLOW) and not side.special

    vectors += edge_vectors(len(vectors))

    # The model leaves a zero sum undefined, so such draws are skipped.
    while counts["side-band only"] < arguments.side:
        tag = len(vectors) & 0xFF
        vector = side_vector(generator, tag)
        if total_is_zero(*vector[:4]):
            continue
        vectors.append(vector + (tag,))
        counts["side-band only"] += 1

    width = SIDE_LSB + model.SIDE_WIDTH
    digits = (width + 3) // 4
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "vectors.hex", "w") as stream:
        for vector in vectors:
            stream.write(f"{pack_vector(*vector):0{digits}x}\n")
    (out / "vector_count.hex").write_text(f"{len(vectors):08x}\n")

    summary = ", ".join(f"{count} {name}" for name, count in counts.items())
    print(f"gen_vectors: {len(vectors)} vectors ({summary}) in {out}")


if __name__ == "__main__":
    main()
