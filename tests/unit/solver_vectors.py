#!/usr/bin/env python3
"""Writes the vectors of the fp_fma and solver unit testbenches into a build folder."""
import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402
import oeq_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF


# INDEPENDENT FMA REFERENCE
# Exact rational arithmetic, used to cross-check the model on every FMA vector.

def exact_value(x):
    field = (x >> 23) & 0xFF
    if field == 0:
        return Fraction(0)
    value = Fraction((x & 0x7FFFFF) | 0x800000, 1 << 23) * Fraction(2) ** (field - 127)
    return -value if x >> 31 else value


def exact_fma(a, b, c):
    if fp32.is_nan(a) or fp32.is_nan(b) or fp32.is_nan(c):
        return fp32.QNAN
    product_inf = fp32.is_inf(a) or fp32.is_inf(b)
    product_sign = (a ^ b) >> 31
    if product_inf:
        other_zero = any(not fp32.is_inf(x) and (x >> 23) & 0xFF == 0 for x in (a, b))
        if other_zero or (fp32.is_inf(c) and c >> 31 != product_sign):
            return fp32.QNAN
        return (product_sign << 31) | fp32.POS_INF
    if fp32.is_inf(c):
        return c
    total = exact_value(a) * exact_value(b) + exact_value(c)
    if total == 0:
        return fp32.POS_ZERO
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << 23)
    kept = int(scaled)
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return fp32.POS_ZERO
    if exponent > 127:
        return (sign << 31) | fp32.POS_INF
    return (sign << 31) | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


# FMA OPERANDS

def pattern(sign, field, fraction):
    return (sign << 31) | (field << 23) | fraction


def random_normal(rng, low=1, high=254):
    return pattern(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def special(rng):
    return rng.choice([
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
        0x7F800001, 0xFFBFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
        0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
    ])


def tie_addend(a, b):
    """Addend that puts a x b + c exactly halfway between two FP32 values, or None."""
    product = exact_value(a) * exact_value(b)
    if product == 0:
        return None
    exponent = 0
    magnitude = abs(product)
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    ulp = Fraction(2) ** (exponent - 23)
    kept = abs(product) // ulp * ulp
    target = kept + ulp / 2
    if product < 0:
        target = -target
    addend = target - product
    if addend == 0:
        return None
    bits = fp32.from_float(float(addend))
    if exact_value(bits) != addend:
        return None
    return bits


def fma_operands(rng, count):
    cases = []

    def add(a, b, c, chain=0):
        cases.append((a & MASK32, b & MASK32, c & MASK32, chain))

    # signed zeros and exact cancellation
    for sa in (0, 1):
        for sb in (0, 1):
            for sc in (0, 1):
                add(pattern(sa, 0, 0), pattern(sb, 127, 0), pattern(sc, 0, 0))
                add(pattern(sa, 127, 0x400000), pattern(sb, 128, 0), pattern(sc ^ sa ^ sb ^ 1, 129, 0x400000))
                add(pattern(sa, 100, 5), pattern(sb, 0, 0), pattern(sc, 0, 0))

    # special operands against everything
    for _ in range(3000):
        add(special(rng), special(rng), special(rng))
    for _ in range(3000):
        ops = [random_normal(rng), random_normal(rng), random_normal(rng)]
        ops[rng.randrange(3)] = special(rng)
        add(*ops)

    # random bit patterns
    for _ in range(count // 4):
        add(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))

    # close exponents, where the addend overlaps the product
    for _ in range(count // 4):
        ea = rng.randint(100, 154)
        eb = rng.randint(100, 154)
        ec = ea + eb - 127 + rng.randint(-30, 30)
        add(random_normal(rng, ea, ea), random_normal(rng, eb, eb), random_normal(rng, ec, ec))

    # massive cancellation
    for _ in range(count // 8):
        a = random_normal(rng, 90, 160)
        b = random_normal(rng, 90, 160)
        rounded = fp32.fma(a, b, 0)
        if not fp32.is_finite(rounded) or rounded == 0:
            continue
        c = fp32.negate(rounded)
        if rng.random() < 0.5:
            c += rng.choice([-2, -1, 1, 2])
        add(a, b, c)

    # ties of round to nearest even
    ties = 0
    while ties < count // 16:
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        if rng.random() < 0.5:
            a &= ~0xFFF
            b &= ~0xFFF
        c = tie_addend(a, b)
        if c is None:
            continue
        add(a, b, c)
        ties += 1
    for _ in range(count // 32):
        a = pattern(rng.getrandbits(1), rng.randint(110, 140), rng.getrandbits(12) << 11)
        b = pattern(rng.getrandbits(1), rng.randint(110, 140), rng.getrandbits(12) << 11)
        add(a, b, 0)

    # overflow and the flush boundary at 2^-126
    for _ in range(count // 16):
        add(random_normal(rng, 190, 254), random_normal(rng, 190, 254), random_normal(rng))
    for _ in range(count // 8):
        ea = rng.randint(1, 126)
        eb = 127 - ea + rng.randint(-2, 1)
        c = random_normal(rng, 1, 3) if rng.random() < 0.5 else rng.choice([0, 0x80000000])
        add(random_normal(rng, ea, ea), random_normal(rng, eb, eb), c)
    for _ in range(count // 32):
        # product just below 2^-126, rounding up to it or not
        b = pattern(0, 1, 0)
        a = pattern(rng.getrandbits(1), 126, 0x7FFFFF - rng.randint(0, 3))
        add(a, b, 0)

    # a tiny product pulls the addend across 2^-126, rounding to it or below it
    for _ in range(count // 32):
        a = pattern(rng.getrandbits(1), rng.randint(50, 53), rng.getrandbits(23))
        b = pattern(0, rng.randint(48, 51), rng.getrandbits(23))
        c = pattern(rng.getrandbits(1), 1, rng.choice([0, 0, 1, 2, rng.getrandbits(23)]))
        add(a, b, c)

    # addend far above and far below the product
    for _ in range(count // 16):
        add(random_normal(rng, 60, 80), random_normal(rng, 60, 80), random_normal(rng, 100, 254))
        add(random_normal(rng, 150, 190), random_normal(rng, 150, 190), random_normal(rng, 1, 120))

    # chained addend, taken from the result three vectors earlier
    for _ in range(count // 16):
        add(random_normal(rng, 110, 144), random_normal(rng, 110, 144), 0, 1)

    rng.shuffle(cases)
    # a chained vector needs a defined result three issues before it
    for index in range(min(3, len(cases))):
        a, b, c, _ = cases[index]
        cases[index] = (a, b, c, 0)
    return cases


def write_fma(folder, rng, count):
    cases = fma_operands(rng, count)
    results = []
    mismatches = 0
    with open(folder / "fma_vectors.txt", "w") as out:
        for index, (a, b, c, chain) in enumerate(cases):
            addend = results[index - 3] if chain else c
            expected = fp32.fma(a, b, addend)
            if exact_fma(a, b, addend) != expected:
                mismatches += 1
                print(f"model and exact reference differ: {a:08x} {b:08x} {addend:08x}")
            results.append(expected)
            out.write(f"{a:08x} {b:08x} {c:08x} {chain:x} {expected:08x}\n")
    if mismatches:
        raise SystemExit(f"{mismatches} FMA vectors differ between the model and the exact reference")
    return len(cases)


# SEED VALUES

def write_seed(folder, rng):
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
              0x7FC00000, 0xFFC00001, 0x7F800001, 0x3F800000, 0xBF800000, 0x00800000, 0x7F7FFFFF]
    for field in range(1, 255):
        for top in range(8):
            values.append((field << 23) | (top << 20) | rng.getrandbits(20))
    values += [rng.getrandbits(32) for _ in range(5000)]
    with open(folder / "seed_vectors.txt", "w") as out:
        for value in values:
            out.write(f"{value:08x} {fp32.rsqrt_seed(value):08x}\n")
    return len(values)


# SOLVER CASES

def hermitian_matrix(rng_np, size, condition_spread, scale, repeat_row=None):
    """Random positive definite Hermitian matrix and right side, integer valued."""
    basis = rng_np.standard_normal((size, size)) + 1j * rng_np.standard_normal((size, size))
    weights = np.exp(rng_np.uniform(-condition_spread, 0.0, size))
    rows = basis * weights
    if repeat_row is not None:
        # two equal rows make the matrix singular
        rows[repeat_row] = rows[repeat_row - 1]
    matrix = rows @ rows.conj().T
    matrix = np.round(matrix / np.max(np.abs(matrix)) * scale)
    right = np.round((rng_np.standard_normal(size) + 1j * rng_np.standard_normal(size)) * scale / 4)
    return matrix, right


def gram_words(rng_np, matrix, right, order=20):
    """Solve RAM image as the Gram step writes it; rows past the matrix are identity."""
    active = len(right)
    words = [0] * model.SOLVE_WORDS
    for p in range(order):
        for q in range(p + 1):
            if p >= active:
                words[model.entry(p, q)] = model.pack(fp32.ONE if p == q else 0, 0)
            else:
                imag = 0 if p == q else fp32.from_int(int(matrix[p, q].imag))
                words[model.entry(p, q)] = model.pack(fp32.from_int(int(matrix[p, q].real)), imag)
        if p < active:
            words[210 + p] = model.pack(fp32.from_int(int(right[p].real)),
                                        fp32.from_int(int(right[p].imag)))
    # entries 230 and up hold stale data from an earlier update
    for j in range(230, model.SOLVE_WORDS):
        words[j] = int(rng_np.integers(0, 1 << 63, dtype=np.uint64))
    return words


def solver_cases(seed):
    rng_np = np.random.default_rng(seed)
    cases = []

    def add(name, band, band_enable, threshold, words):
        other_enabled = (band_enable >> (1 - band)) & 1
        active = model.ORDER if other_enabled else 16
        solved, final = model.solve(list(words), active, threshold)
        cases.append((name, band, band_enable, threshold, words, final, solved))

    def system(size, spread, scale, repeat_row=None):
        return gram_words(rng_np, *hermitian_matrix(rng_np, size, spread, scale, repeat_row))

    threshold = model.DEFAULT_PIVOT_THRESHOLD
    add("random_band1", 1, 3, threshold, system(20, 3.0, 2.0 ** 30))
    add("random_band0", 0, 3, threshold, system(20, 4.0, 2.0 ** 36))
    add("other_disabled", 0, 1, threshold, system(16, 3.0, 2.0 ** 28))
    add("other_disabled_band1", 1, 2, threshold, system(16, 2.0, 2.0 ** 20))
    add("singular_row_13", 1, 3, threshold, system(20, 2.0, 2.0 ** 30, repeat_row=13))

    words = system(20, 2.0, 2.0 ** 30)
    words[0] = model.pack(fp32.negate(words[0] & MASK32), 0)
    add("negative_pivot", 0, 3, threshold, words)

    words = system(20, 2.0, 2.0 ** 30)
    words[model.entry(5, 5)] = model.pack(fp32.POS_INF, 0)
    add("infinite_pivot", 1, 3, threshold, words)
    return cases


def write_solver(folder, seed):
    cases = solver_cases(seed)
    with open(folder / "solver_cases.txt", "w") as out:
        out.write(f"{len(cases)}\n")
        for name, band, band_enable, threshold, words, final, solved in cases:
            out.write(f"{name} {band} {band_enable} {threshold:08x} {0 if solved else 1}\n")
            for word in words:
                out.write(f"{word:016x}\n")
            for word in final:
                out.write(f"{word:016x}\n")
    return [(name, solved) for name, _, _, _, _, _, solved in cases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma-count", type=int, default=200000)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    count = write_fma(args.out, rng, args.fma_count)
    print(f"fma: {count} vectors")
    print(f"seed: {write_seed(args.out, rng)} values")
    for name, solved in write_solver(args.out, args.seed):
        print(f"solver: {name} {'solves' if solved else 'fails'}")


if __name__ == "__main__":
    main()
