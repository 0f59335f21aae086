#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sweep.py : error sweep of the model against mpmath
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mpmath as mp

import efu_model as model
import operands

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
NAMES = ("exp", "log", "sin", "cos")
REFERENCE = (mp.exp, mp.log, mp.sin, mp.cos)
THRESHOLD = 1043

tables = None


def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].split()
            if line:
                words.append([int(token, 16) for token in line])
    return words


def load_tables(path):
    words = [row[0] for row in read_hex(path)]
    if len(words) != 9 * 256:
        raise SystemExit("%s: %d words, expected 2304" % (path, len(words)))
    return [words[n * 256:(n + 1) * 256] for n in range(9)]


def exact_value(word):
    sign, biased, fraction = model.unpack(word)
    if biased:
        value = mp.mpf((1 << 52) | fraction) * mp.mpf(2) ** (biased - 1075)
    else:
        value = mp.mpf(fraction) * mp.mpf(2) ** -1074
    return -value if sign else value


def check(case):
    """Error in ulp and flag check of one datapath element."""
    function, word = case
    mp.mp.prec = 320
    result, flags, oor, reduced, p = model.evaluate(word, function, tables, THRESHOLD)
    if reduced.side.special:
        return None, None
    indexes = (reduced.coef_index, reduced.const_index)
    if oor:
        return None, indexes
    exact = REFERENCE[function](exact_value(word))
    magnitude = abs(exact)
    exponent = max(int(mp.floor(mp.log(magnitude, 2))), -1022)
    ulp = mp.mpf(2) ** (exponent - 52)

    # flags: inexact always, underflow when tiny before rounding
    overflow = magnitude >= mp.mpf(2) ** 1024 * (1 - mp.mpf(2) ** -54)
    expected = model.FLAG_INEXACT
    if magnitude < mp.mpf(2) ** -1022:
        expected |= model.FLAG_UNDERFLOW
    if overflow:
        expected |= model.FLAG_OVERFLOW
        error = 0.0 if result & ~(1 << 63) == 0x7FF0000000000000 else float("inf")
    else:
        error = float(abs(exact_value(result) - exact) / ulp)
    return (error, flags == expected, word), indexes


def groups(count, seed):
    worst = operands.nearest_half_pi_multiples()[:256]
    generator = random.Random(seed)
    near = []
    for word in worst:
        near += operands.neighbours(word, 2)
    near += [w | (1 << 63) for w in near]

    def uniform(low, high, n):
        return [operands.bits(generator.uniform(low, high)) for _ in range(n)]

    def scaled(low, high, n, offset=0.0):
        return [operands.bits(offset + generator.uniform(-1, 1) * 2.0 ** -generator.uniform(low, high))
                for _ in range(n)]

    yield "exp", "random", [(0, w) for w in operands.random_operands(0, count, seed)]
    yield "exp", "overflow edge", [(0, w) for w in operands.neighbours(0x40862E42FEFA39EF, 200)
                                   + uniform(709.0, 709.8, 500)]
    yield "exp", "subnormal results", [(0, w) for w in uniform(-745.2, -708.3, 2000)
                                       + operands.neighbours(0xC0874910D52D3051, 50)
                                       + operands.neighbours(0xC086232BDD7ABCD2, 50)]
    yield "exp", "tiny operands", [(0, w) for w in scaled(20, 1074, 1000) + list(operands.SUBNORMALS)]
    yield "log", "random", [(1, w) for w in operands.random_operands(1, count, seed + 1)]
    yield "log", "near 1", [(1, w) for w in scaled(3, 53, 4000, 1.0)]
    yield "log", "subnormal operands", [(1, generator.randrange(1, 1 << 52)) for _ in range(500)]
    yield "sin", "random", [(2, w) for w in operands.random_operands(2, count, seed + 2)]
    yield "sin", "near k pi/2", [(2, w) for w in near]
    yield "sin", "small binades", [(2, w) for w in scaled(2, 70, 3000)]
    yield "sin", "subnormal operands", [(2, generator.randrange(1, 1 << 52) | (generator.getrandbits(1) << 63))
                                        for _ in range(200)]
    yield "sin", "up to 2^20", [(2, w) for w in uniform(-1048575.0, 1048575.0, 2000)]
    yield "cos", "random", [(3, w) for w in operands.random_operands(3, count, seed + 3)]
    yield "cos", "near k pi/2", [(3, w) for w in near]
    yield "cos", "small operands", [(3, w) for w in scaled(0, 70, 2000)]
    yield "cos", "up to 2^20", [(3, w) for w in uniform(-1048575.0, 1048575.0, 2000)]


def literal_fma(a, b, c):
    """The multiply-add built column by column from its partial products."""
    total = 0
    for i in range(56):
        for j in range(max(0, 44 - i), 56):
            bit = (a >> i) & (b >> j) & 1
            if (i == 55) != (j == 55):
                bit ^= 1
            total += bit << (i + j)
    total += (1 << 111) + (1 << 56) + (1 << 48) + (1 << 45) + ((c & model.MASK64) << 48)
    return model.signed((total & ((1 << 112) - 1)) >> 48, 64)


def fma_cases(count, seed):
    generator = random.Random(seed)
    edges = (0, 1, (1 << 55) - 1, 1 << 55, (1 << 56) - 1)
    for n in range(count):
        a = generator.getrandbits(56) if n % 4 else generator.choice(edges)
        b = generator.getrandbits(56) if n % 5 else generator.choice(edges)
        yield a, b, generator.getrandbits(64)


def vector_cases():
    for name in sorted(os.listdir(CASES)):
        if not (name.startswith("vectors_") and name.endswith(".hex")):
            continue
        rows = read_hex(os.path.join(CASES, name))
        threshold = 1040 if name == "vectors_oor_b.hex" else THRESHOLD
        yield name, rows, threshold


def main():
    global tables
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=20000, help="random operands per function")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tables", default=os.path.join(CASES, "tables.hex"))
    parser.add_argument("--corrupt", action="store_true",
                        help="flip bit 20 of c1 in the exp set j = 5 to show that the sweep fails")
    arguments = parser.parse_args()

    tables = load_tables(arguments.tables)
    if arguments.corrupt:
        tables[1][model.COEF_EXP + 5] ^= 1 << 20
    failed = False

    # multiply-add against its partial products
    mismatches = sum(model.fma(a, b, c) != literal_fma(a, b, c) for a, b, c in fma_cases(300, arguments.seed))
    print("%-24s %5d operand triples, %d differ from the partial products" % ("fma", 300, mismatches))
    failed |= mismatches > 0

    # vector files against the model
    for name, rows, threshold in vector_cases():
        mismatches = 0
        for function, word, result, flags, oor, coef_index, const_index in rows:
            got, got_flags, got_oor, reduced, p = model.evaluate(word, function, tables, threshold)
            if (got, got_flags, got_oor, reduced.coef_index, reduced.const_index) != \
                    (result, flags, oor, coef_index, const_index):
                mismatches += 1
        print("%-24s %5d vectors, %d differ from the model" % (name, len(rows), mismatches))
        failed |= mismatches > 0

    # error sweep
    used_coef = {name: set() for name in NAMES}
    used_const = {name: set() for name in NAMES}
    rows = []
    totals = {name: [0, 0.0, None, 0, 0, 0] for name in NAMES}
    with multiprocessing.Pool(arguments.jobs, initializer=_share, initargs=(tables,)) as pool:
        for function_name, group, cases in groups(arguments.count, arguments.seed):
            worst = (0.0, None)
            checked = over = flag_errors = above_half = 0
            for outcome, indexes in pool.imap(check, cases, chunksize=64):
                if indexes is not None:
                    used_coef[function_name].add(indexes[0])
                    used_const[function_name].add(indexes[1])
                if outcome is None:
                    continue
                error, flags_ok, word = outcome
                checked += 1
                over += error > 1.0
                above_half += error > 0.5
                flag_errors += not flags_ok
                if error > worst[0] or worst[1] is None:
                    worst = (error, word)
            rows.append((function_name, group, checked, worst[0], worst[1], above_half, over, flag_errors))
            total = totals[function_name]
            total[0] += checked
            if worst[0] > total[1]:
                total[1], total[2] = worst[0], worst[1]
            total[3] += above_half
            total[4] += over
            total[5] += flag_errors
            failed |= over > 0 or flag_errors > 0

    # report as reStructuredText
    print()
    print("=========== ================== ========= ========== ================== ======== ====== ======")
    print("Function    Operands           Count     Max (ulp)  Worst operand      > 0.5    > 1    Flags")
    print("=========== ================== ========= ========== ================== ======== ====== ======")
    for function_name, group, checked, error, word, above_half, over, flag_errors in rows:
        print("%-11s %-18s %9d %10.4f 0x%016x %8d %6d %6d" % (
            function_name, group, checked, error, word or 0, above_half, over, flag_errors))
    print("=========== ================== ========= ========== ================== ======== ====== ======")
    print()
    print("======== ========= ========== ================== ======== ====== ====== ======= =======")
    print("Function Count     Max (ulp)  Worst operand      > 0.5    > 1    Flags  Coef    Const")
    print("======== ========= ========== ================== ======== ====== ====== ======= =======")
    all_coef = set()
    all_const = set()
    for name in NAMES:
        checked, error, word, above_half, over, flag_errors = totals[name]
        all_coef |= used_coef[name]
        all_const |= used_const[name]
        print("%-8s %9d %10.4f 0x%016x %8d %6d %6d %7d %7d" % (
            name, checked, error, word or 0, above_half, over, flag_errors,
            len(used_coef[name]), len(used_const[name])))
    print("======== ========= ========== ================== ======== ====== ====== ======= =======")
    print()
    print("coefficient entries used %d of 256, constant entries used %d of 256"
          % (len(all_coef), len(all_const)))
    print("SWEEP FAIL" if failed else "SWEEP PASS")
    return 1 if failed else 0


def _share(shared):
    global tables
    tables = shared


if __name__ == "__main__":
    sys.exit(main())
