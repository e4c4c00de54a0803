#!/usr/bin/env python3
"""Writes the RAM images and expected solve RAM words of the gram_engine and fp_convert testbenches."""
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402
import oeq_model as model  # noqa: E402

BAND_SAMPLES = 1024
WORDS = 256
ENTRIES = 230
FIRST = 7
LAST = 1016
FULL_SCALE = [32767, -32768, 32760, -32761, 32759, -32760, -32752, -32753, 32743, 32744,
              7, 8, -8, -9, 23, 24, -24, -25, 0]


# INDEPENDENT REFERENCE
# Plain integer arithmetic written from the regressor and conversion rules.

def quantize(x):
    return max(-2047, min(2047, (x + 8) >> 4))


def fp32_from_int(value):
    """Round to nearest even, integers only."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    exponent = 127 + 23 + shift
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def reference_words(own, other, reference, diag_load, other_enabled):
    own_q = [complex(quantize(int(i)), quantize(int(q))) for i, q in own]
    other_q = [complex(quantize(int(i)), quantize(int(q))) for i, q in other]
    reference_q = [complex(quantize(int(i)), quantize(int(q))) for i, q in reference]
    real = np.zeros((20, 21), dtype=np.int64)
    imag = np.zeros((20, 21), dtype=np.int64)
    for n in range(FIRST, LAST + 1):
        u = [own_q[n - k] for k in range(8)]
        u += [own_q[n - k].conjugate() for k in range(8)]
        u += [other_q[n - k].conjugate() for k in range(4)]
        u_real = [int(x.real) for x in u] + [int(reference_q[n].real)]
        u_imag = [int(x.imag) for x in u] + [int(reference_q[n].imag)]
        for p in range(20):
            for q in range(21):
                real[p, q] += u_real[p] * u_real[q] + u_imag[p] * u_imag[q]
                imag[p, q] += u_real[p] * u_imag[q] - u_imag[p] * u_real[q]
    words = [0] * ENTRIES
    for p in range(20):
        for q in list(range(p + 1)) + [20]:
            j = p * (p + 1) // 2 + q if q < 20 else 210 + p
            if p >= 16 and not other_enabled:
                words[j] = 0x3F800000 if p == q else 0
                continue
            load = diag_load if p == q else 0
            words[j] = (fp32_from_int(int(imag[p, q])) << 32) | fp32_from_int(int(real[p, q]) + load)
    return words


# STIMULUS

def random_band(rng, scale):
    return np.clip(np.rint(rng.normal(0, scale, (BAND_SAMPLES, 2))), -32768, 32767).astype(np.int64)


def full_scale_band(rng):
    band = random_band(rng, 20000)
    pick = rng.random((BAND_SAMPLES, 2)) < 0.6
    band[pick] = rng.choice(FULL_SCALE, size=int(pick.sum()))
    return band


def make_case(name, rng, band, band_enable, diag_load, abort_cycle=0, full_scale=False):
    if full_scale:
        bands = [full_scale_band(rng), full_scale_band(rng)]
        refs = [full_scale_band(rng), full_scale_band(rng)]
    else:
        bands = [random_band(rng, 6000), random_band(rng, 9000)]
        refs = [random_band(rng, 7000), random_band(rng, 5000)]
    return dict(name=name, band=band, band_enable=band_enable, diag_load=diag_load,
                abort_cycle=abort_cycle, bands=bands, refs=refs)


def cases(seed):
    rng = np.random.default_rng(seed)
    return [
        make_case("both_band0", rng, 0, 3, 0),
        make_case("both_band1_load", rng, 1, 3, 0xFFFFFFFF),
        make_case("other_off_band0", rng, 0, 1, 0x00123457),
        make_case("other_off_band1", rng, 1, 2, 0x00800001),
        make_case("full_scale", rng, 1, 3, 0x0000F00D, full_scale=True),
        make_case("abort_restart", rng, 0, 3, 0x00000400, abort_cycle=25000),
    ]


# FILES

def write_ram(path, samples):
    with open(path, "w") as f:
        for word in range(WORDS):
            value = 0
            for lane in range(4):
                i, q = samples[4 * word + lane]
                value |= ((int(q) & 0xFFFF) << 16 | (int(i) & 0xFFFF)) << (32 * lane)
            f.write(f"{value:032x}\n")


def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    band = case["band"]
    other_enabled = bool(case["band_enable"] >> (1 - band) & 1)
    own = case["bands"][band]
    other = case["bands"][1 - band]
    reference = case["refs"][band]

    sums = model.gram_sums(own, other if other_enabled else None, reference)
    expected = model.gram_image(sums, case["diag_load"], other_enabled)[:ENTRIES]
    independent = reference_words(own, other, reference, case["diag_load"], other_enabled)
    mismatches = [j for j in range(ENTRIES) if expected[j] != independent[j]]
    if mismatches:
        raise SystemExit(f"{case['name']}: model and independent reference differ at entries {mismatches[:10]}")

    for index in range(2):
        write_ram(folder / f"band{index}.hex", case["bands"][index])
        write_ram(folder / f"ref{index}.hex", case["refs"][index])
    with open(folder / "expected.hex", "w") as f:
        for word in expected:
            f.write(f"{word:016x}\n")
    with open(folder / "config.hex", "w") as f:
        for value in (band, case["band_enable"], case["diag_load"], case["abort_cycle"]):
            f.write(f"{value:08x}\n")


def convert_vectors(rng, width, count):
    top = 1 << (width - 1)
    values = [0, 1, -1, 2, -2, top - 1, -top, -top + 1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1,
              (1 << 25) - 1, (1 << 25) + 1, (1 << 25) + 3, (1 << 26) - 2, (1 << 26) - 1]
    for shift in range(1, width - 24):
        for low in (0, 1, 2, 3):
            kept = rng.integers(1 << 23, 1 << 24)
            half = 1 << (shift - 1)
            for rest in (half - 1, half, half + 1, 0, (1 << shift) - 1):
                if rest < 0 or rest >= 1 << shift:
                    continue
                value = ((int(kept) & ~3 | low) << shift) + rest
                if value < top:
                    values += [value, -value]
        values += [(1 << (23 + shift + 1)) - 1, -((1 << (23 + shift + 1)) - 1)]
    while len(values) < count:
        bits = int(rng.integers(1, width))
        values.append(int(rng.integers(-(1 << (bits - 1)), 1 << (bits - 1))))
    checked = []
    for value in values:
        result = fp32_from_int(value)
        if abs(value) < 1 << 53 and result != int(np.float32(np.float64(value)).view(np.uint32)):
            raise SystemExit(f"conversion reference disagrees with numpy at {value}")
        if result != fp32.from_int(value):
            raise SystemExit(f"conversion reference disagrees with the model at {value}")
        checked.append((value & ((1 << width) - 1), result))
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--convert-count", type=int, default=20000)
    args = parser.parse_args()

    names = []
    for case in cases(args.seed):
        write_case(args.out / case["name"], case)
        names.append(case["name"])
    (args.out / "cases.txt").write_text("\n".join(names) + "\n")

    rng = np.random.default_rng(args.seed + 1)
    with open(args.out / "fp_convert.hex", "w") as f:
        for value, result in convert_vectors(rng, 42, args.convert_count):
            f.write(f"{value:011x} {result:08x}\n")
    print(f"wrote {len(names)} gram_engine cases and {args.convert_count} or more conversions to {args.out}")


if __name__ == "__main__":
    main()
