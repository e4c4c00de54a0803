#!/usr/bin/env python3
"""Writes the observation RAM images and expected band RAM images of the band_extractor testbench."""
import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import oeq_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF
SAMPLES = 4096
BAND_SAMPLES = 1024
TAPS = [-42, -177, -406, -352, 669, 2961, 5846, 7885, 7885, 5846, 2961, 669, -352, -406, -177, -42]


# INDEPENDENT REFERENCE
# Plain integer arithmetic, one sample at a time, written from the band extraction rules.

def table_value(x):
    return math.floor(32767 * math.sin(math.pi * x / 512) + 0.5)


def clamp16(x):
    return max(-32768, min(32767, x))


def reference_extract(obs, frequency, start_index, fine_delay, fractional_delay):
    """Band samples as (I, Q) pairs, with the number of mixer and filter results that were clamped."""
    table = [table_value(x) for x in range(257)]
    clamped = {"mixer": 0, "filter": 0}

    def clamp(x, stage):
        if not -32768 <= x <= 32767:
            clamped[stage] += 1
        return clamp16(x)

    mixed = []
    for i in range(SAMPLES):
        phase = (frequency * ((start_index + i) & MASK32)) & MASK32
        k = phase >> 22
        quadrant = k >> 8
        j = k & 255
        cosine, sine = [(table[256 - j], table[j]), (-table[j], table[256 - j]),
                        (-table[256 - j], -table[j]), (table[j], -table[256 - j])][quadrant]
        c_i, c_q = int(obs[i][0]), int(obs[i][1])
        mixed.append((clamp((c_i * cosine + c_q * sine + (1 << 14)) >> 15, "mixer"),
                      clamp((c_q * cosine - c_i * sine + (1 << 14)) >> 15, "mixer")))

    delayed = [None] * SAMPLES
    for i in range(1, SAMPLES):
        delayed[i] = tuple(mixed[i][p] + ((fractional_delay * (mixed[i - 1][p] - mixed[i][p]) + 8) >> 4)
                           for p in range(2))

    band = []
    for n in range(BAND_SAMPLES):
        newest = 4 * n + fine_delay + 16
        if newest > SAMPLES - 1:
            band.append((0, 0))
            continue
        band.append(tuple(clamp((sum(TAPS[t] * delayed[newest - t][p] for t in range(16)) + (1 << 14)) >> 15, "filter")
                          for p in range(2)))
    return band, clamped


def check_sine_table():
    """The generated table module must hold round(32767 sin(pi x / 512)) at every index."""
    text = (ROOT / "rtl" / "sine_table.sv").read_text()
    entries = {int(x): int(v) for x, v in re.findall(r"9'd(\d+): value = 16'sd(\d+);", text)}
    expected = {x: table_value(x) for x in range(257)}
    if entries != expected:
        wrong = sorted(x for x in expected if entries.get(x) != expected[x])
        raise SystemExit(f"rtl/sine_table.sv differs from the table rule at indices {wrong[:10]}")


def multiply_carries(frequency, start_index):
    """Additions of the MSB-first serial multiply F x G0 that carry out of bit 31."""
    phase = 0
    carries = 0
    for bit in range(31, -1, -1):
        total = ((phase << 1) & MASK32) + (frequency if (start_index >> bit) & 1 else 0)
        carries += total >> 32
        phase = total & MASK32
    assert phase == (frequency * start_index) & MASK32
    return carries


# STIMULUS

def random_samples(rng, amplitude):
    return rng.integers(-amplitude, amplitude + 1, size=(SAMPLES, 2), dtype=np.int64)


def tone_samples(rng, amplitude, cycles):
    """A complex tone plus a little noise, well inside the band."""
    t = np.arange(SAMPLES)
    angle = 2 * np.pi * cycles * t / SAMPLES + rng.uniform(0, 2 * np.pi)
    noise = rng.integers(-64, 65, size=(SAMPLES, 2))
    i = np.round(amplitude * np.cos(angle)).astype(np.int64) + noise[:, 0]
    q = np.round(amplitude * np.sin(angle)).astype(np.int64) + noise[:, 1]
    return np.clip(np.stack([i, q], axis=1), -32768, 32767)


def corner_samples(rng):
    """Full-scale corners, so that the rotation of many samples saturates the mixer."""
    return rng.choice(np.array([-32768, 32767]), size=(SAMPLES, 2)).astype(np.int64)


def filter_peak_samples():
    """With F = 0 the mixer passes the input, and this pattern drives the decimator past full scale."""
    pattern = np.where(np.array(TAPS) < 0, -32768, 32767)[::-1]
    i = np.tile(pattern, SAMPLES // 16)
    q = -i
    return np.clip(np.stack([i, q], axis=1), -32768, 32767).astype(np.int64)


def cases(rng):
    yield "zero_delays", 0, 0x1234_5678, 0x0000_0400, 0, 0, tone_samples(rng, 20000, 37)
    yield "max_delays", 1, 0xF00D_BEEF, 0xDEAD_1234, 15, 15, tone_samples(rng, 20000, -55)
    yield "fine_only", 0, 0x0BAD_CAFE, 0x7FFF_FFFF, 15, 0, random_samples(rng, 30000)
    yield "fraction_only", 1, 0x8000_0001, 0xFFFF_FFFF, 0, 15, random_samples(rng, 30000)
    yield "mixer_saturation", 0, 0x2000_0000, 0x0000_0001, 5, 9, corner_samples(rng)
    yield "filter_saturation", 1, 0, 0, 2, 0, filter_peak_samples()
    yield "odd_delays", 0, int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32)), 7, 3, random_samples(rng, 32768)
    yield "zero_phase", 1, 0, 0x0012_3456, 1, 8, random_samples(rng, 4000)


# FILES

def ram_images(samples):
    """Four observation RAMs of 256 words, sample i in RAM i/1024, word (i mod 1024)/4, lane i mod 4."""
    images = []
    for ram in range(4):
        words = []
        for word in range(256):
            value = 0
            for lane in range(4):
                i = ram * 1024 + word * 4 + lane
                packed = ((int(samples[i][1]) & 0xFFFF) << 16) | (int(samples[i][0]) & 0xFFFF)
                value |= packed << (32 * lane)
            words.append(value)
        images.append(words)
    return images


def band_image(band):
    words = []
    for word in range(256):
        value = 0
        for lane in range(4):
            y_i, y_q = band[4 * word + lane]
            value |= (((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF)) << (32 * lane)
        words.append(value)
    return words


def write_words(path, words):
    path.write_text("".join(f"{w:032x}\n" for w in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    check_sine_table()
    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    listing = []
    for index, (name, band, frequency, start_index, fine_delay, fractional_delay, samples) in enumerate(cases(rng)):
        expected, clamped = reference_extract(samples, frequency, start_index, fine_delay, fractional_delay)
        modelled = model.extract(samples, frequency, start_index, fine_delay, fractional_delay)
        if [tuple(int(v) for v in row) for row in modelled] != expected:
            first = next(n for n in range(BAND_SAMPLES) if tuple(int(v) for v in modelled[n]) != expected[n])
            raise SystemExit(f"{name}: model and reference differ first at band sample {first}: "
                             f"model {tuple(modelled[first])}, reference {expected[first]}")

        if name == "max_delays" and multiply_carries(frequency, start_index) == 0:
            raise SystemExit(f"{name}: the start-phase multiply has no carry out of bit 31")
        for stage in ("mixer", "filter"):
            if name == f"{stage}_saturation" and clamped[stage] == 0:
                raise SystemExit(f"{name}: no {stage} result is clamped")

        folder = args.out / f"case{index}"
        folder.mkdir(exist_ok=True)
        for ram, words in enumerate(ram_images(samples)):
            write_words(folder / f"obs{ram}.hex", words)
        write_words(folder / "band.hex", band_image(expected))
        listing.append(f"{index} {band} {frequency:08x} {start_index:08x} {fine_delay:x} {fractional_delay:x} {name}\n")
        print(f"case{index} {name}: {multiply_carries(frequency, start_index)} multiply carries, "
              f"{clamped['mixer']} mixer and {clamped['filter']} filter results clamped")

    (args.out / "cases.txt").write_text("".join(listing))
    print(f"{len(listing)} cases written to {args.out}, model and reference agree on all of them")


if __name__ == "__main__":
    main()
