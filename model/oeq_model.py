import math
from dataclasses import dataclass, field

import numpy as np

import fp32

CAPTURE_SAMPLES = 4096
REF_SAMPLES = 1024
BAND_SAMPLES = 1024
ORDER = 20
WINDOW_FIRST = 7
WINDOW_LAST = 1016
SOLVE_WORDS = 256
COEF_BASE = 230
STREAM_BEATS = 40
ACCUMULATOR_BITS = 40
DEFAULT_PIVOT_THRESHOLD = 0x35800000

DECIMATION_TAPS = np.array([-42, -177, -406, -352, 669, 2961, 5846, 7885,
                            7885, 5846, 2961, 669, -352, -406, -177, -42], dtype=np.int64)

STATUS_DONE = 1 << 4
STATUS_FAIL = (1 << 5, 1 << 6)

MASK32 = 0xFFFFFFFF


def sine_table():
    return [round(32767 * math.sin(math.pi * x / 512)) for x in range(257)]


SINE = np.array(sine_table(), dtype=np.int64)


@dataclass
class Config:
    band_enable: int = 3
    delay_coarse: int = 0
    freq: tuple = (0, 0)
    offset: tuple = (0, 0)
    delay: tuple = (0, 0)  # BANDb_DELAY register values
    diag_load: int = 0
    pivot_threshold: int = DEFAULT_PIVOT_THRESHOLD

    def enabled(self, band):
        return bool((self.band_enable >> band) & 1)

    def frequency(self, band):
        return (self.freq[band] + self.offset[band]) & MASK32

    def fine_delay(self, band):
        return self.delay[band] & 15

    def fractional_delay(self, band):
        return (self.delay[band] >> 4) & 15


@dataclass
class Stream:
    obs: np.ndarray  # complex int16 values as int64 pairs, shape (N_obs, 2) = (I, Q)
    ref: np.ndarray  # shape (N_ref, 2 bands, 2) = (I, Q)
    trigger_cycle: int
    ref_phase: int
    g_offset: int = 0


@dataclass
class Result:
    capture_index: int = 0
    start_cycle: int = 0
    ref_start: int = 0
    band: list = field(default_factory=lambda: [None, None])
    gram: list = field(default_factory=lambda: [None, None])
    solve: list = field(default_factory=lambda: [[0] * SOLVE_WORDS, [0] * SOLVE_WORDS])
    solved: list = field(default_factory=lambda: [False, False])
    status: int = 0
    beats: list = field(default_factory=list)


# CAPTURE

def capture_start(stream):
    ref_start = max(0, -(-(stream.trigger_cycle - stream.ref_phase) // 4))
    return ref_start, 4 * ref_start + stream.ref_phase


def capture(stream, config):
    ref_start, start_cycle = capture_start(stream)
    first = start_cycle + config.delay_coarse
    obs = stream.obs[first:first + CAPTURE_SAMPLES]
    ref = stream.ref[ref_start:ref_start + REF_SAMPLES]
    if len(obs) != CAPTURE_SAMPLES or len(ref) != REF_SAMPLES:
        raise ValueError("stream ends before the capture is complete")
    capture_index = (stream.g_offset + first) & MASK32
    return capture_index, start_cycle, ref_start, obs, ref


# BAND EXTRACTION

def sat16(x):
    return np.clip(x, -32768, 32767)


def nco(frequency, capture_index):
    phase0 = (frequency * capture_index) & MASK32
    phase = (phase0 + frequency * np.arange(CAPTURE_SAMPLES, dtype=np.int64)) & MASK32
    k = phase >> 22
    quadrant = k >> 8
    j = k & 255
    q_j = SINE[j]
    q_rest = SINE[256 - j]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [q_rest, -q_j, -q_rest], q_j)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [q_j, q_rest, -q_j], -q_rest)
    return cos, sin


def decimation_index(fine_delay):
    valid = (CAPTURE_SAMPLES - 1 - 16 - fine_delay) // 4 + 1
    newest = 4 * np.arange(valid, dtype=np.int64) + fine_delay + 16
    return newest[:, None] - np.arange(16, dtype=np.int64)[None, :]


def extract(obs, frequency, capture_index, fine_delay, fractional_delay):
    """Band buffer y(n) as an array of shape (1024, 2) = (I, Q)."""
    cos, sin = nco(frequency, capture_index)
    obs_i = obs[:, 0]
    obs_q = obs[:, 1]

    # mix
    v_i = sat16((obs_i * cos + obs_q * sin + (1 << 14)) >> 15)
    v_q = sat16((obs_q * cos - obs_i * sin + (1 << 14)) >> 15)

    band = np.zeros((BAND_SAMPLES, 2), dtype=np.int64)
    index = decimation_index(fine_delay)
    for part, v in enumerate((v_i, v_q)):
        # fractional delay, w(0) is never read
        w = v.copy()
        w[1:] = v[1:] + ((fractional_delay * (v[:-1] - v[1:]) + 8) >> 4)

        # decimation
        total = (w[index] * DECIMATION_TAPS[None, :]).sum(axis=1)
        band[:len(index), part] = sat16((total + (1 << 14)) >> 15)
    return band


# GRAM

def quantize(x):
    return np.clip((x + 8) >> 4, -2047, 2047)


def regressor(own, other):
    """Lane operands over the window as (real, imag) arrays of shape (1010, 20)."""
    n = np.arange(WINDOW_FIRST, WINDOW_LAST + 1)
    own_q = quantize(own)
    real = np.zeros((len(n), ORDER), dtype=np.int64)
    imag = np.zeros((len(n), ORDER), dtype=np.int64)
    for k in range(8):
        real[:, k] = own_q[n - k, 0]
        imag[:, k] = own_q[n - k, 1]
        real[:, 8 + k] = own_q[n - k, 0]
        imag[:, 8 + k] = -own_q[n - k, 1]
    if other is not None:
        other_q = quantize(other)
        for k in range(4):
            real[:, 16 + k] = other_q[n - k, 0]
            imag[:, 16 + k] = -other_q[n - k, 1]
    return real, imag


def gram_sums(own, other, reference):
    """Exact R (20 x 20, full) and c (20) as integer real and imag arrays."""
    u_re, u_im = regressor(own, other)
    n = np.arange(WINDOW_FIRST, WINDOW_LAST + 1)
    reference_q = quantize(reference)
    r_re = reference_q[n, 0]
    r_im = reference_q[n, 1]
    gram_re = u_re.T @ u_re + u_im.T @ u_im
    gram_im = u_re.T @ u_im - u_im.T @ u_re
    cross_re = u_re.T @ r_re + u_im.T @ r_im
    cross_im = u_re.T @ r_im - u_im.T @ r_re
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for sums in (gram_re, gram_im, cross_re, cross_im):
        assert np.all(np.abs(sums) < limit), "Gram sum exceeds the 40-bit accumulator"
    return gram_re, gram_im, cross_re, cross_im


def entry(row, column):
    return row * (row + 1) // 2 + column


def pack(real, imag):
    return (imag << 32) | real


def gram_image(sums, diag_load, other_enabled):
    """Solve RAM words 0 to 229 after the Gram step."""
    gram_re, gram_im, cross_re, cross_im = sums
    active = ORDER if other_enabled else 16
    words = [0] * SOLVE_WORDS
    for p in range(ORDER):
        for q in range(p + 1):
            if p >= active:
                words[entry(p, q)] = pack(fp32.ONE if p == q else fp32.POS_ZERO, fp32.POS_ZERO)
                continue
            load = diag_load if p == q else 0
            words[entry(p, q)] = pack(fp32.from_int(int(gram_re[p, q]) + load),
                                      fp32.from_int(int(gram_im[p, q])))
        if p < active:
            words[210 + p] = pack(fp32.from_int(int(cross_re[p])), fp32.from_int(int(cross_im[p])))
    return words


# SOLVER

def solve(words, active, pivot_threshold):
    """Cholesky and substitutions in place. Returns (solved, words)."""
    fma = fp32.fma
    neg = fp32.negate
    zero = fp32.POS_ZERO
    re = [w & MASK32 for w in words]
    im = [w >> 32 for w in words]

    def result(solved):
        return solved, [pack(re[j], im[j]) for j in range(SOLVE_WORDS)]

    # trace and limit
    trace = zero
    for p in range(active):
        trace = fma(re[entry(p, p)], fp32.ONE, trace)
    limit = fma(pivot_threshold, trace, zero)

    # factorization
    for k in range(ORDER):
        kk = entry(k, k)
        pivot = re[kk]
        if k < active:
            if not fp32.is_finite(pivot) or not fp32.greater(pivot, limit):
                return result(False)
        else:
            assert pivot == fp32.ONE, "inactive pivot is not 1.0"
        r = fp32.rsqrt(pivot)
        re[kk] = r
        im[kk] = zero

        for i in range(k + 1, ORDER):
            ik = entry(i, k)
            re[ik] = fma(re[ik], r, zero)
            im[ik] = fma(im[ik], r, zero)

        for j in range(k + 1, ORDER):
            jk = entry(j, k)
            b_re = re[jk]
            b_im = im[jk]
            for i in range(j, ORDER):
                ik = entry(i, k)
                ij = entry(i, j)
                a_re = re[ik]
                a_im = im[ik]
                value = fma(neg(a_re), b_re, re[ij])
                re[ij] = fma(neg(a_im), b_im, value)
                if i != j:
                    value = fma(neg(a_im), b_re, im[ij])
                    im[ij] = fma(a_re, b_im, value)

    # forward substitution
    for k in range(ORDER):
        r = re[entry(k, k)]
        y = 210 + k
        re[y] = fma(re[y], r, zero)
        im[y] = fma(im[y], r, zero)
        for i in range(k + 1, ORDER):
            ik = entry(i, k)
            c = 210 + i
            value = fma(neg(re[ik]), re[y], re[c])
            re[c] = fma(im[ik], im[y], value)
            value = fma(neg(re[ik]), im[y], im[c])
            im[c] = fma(neg(im[ik]), re[y], value)

    # back substitution
    for k in range(ORDER - 1, -1, -1):
        r = re[entry(k, k)]
        x = COEF_BASE + k
        re[x] = fma(re[210 + k], r, zero)
        im[x] = fma(im[210 + k], r, zero)
        for i in range(k - 1, -1, -1):
            ki = entry(k, i)
            y = 210 + i
            value = fma(neg(re[ki]), re[x], re[y])
            re[y] = fma(neg(im[ki]), im[x], value)
            value = fma(neg(re[ki]), im[x], im[y])
            im[y] = fma(im[ki], re[x], value)

    return result(True)


# UPDATE

def run_update(stream, config):
    result = Result()
    if config.band_enable & 3 == 0:
        result.status = STATUS_DONE
        return result

    capture_index, start_cycle, ref_start, obs, ref = capture(stream, config)
    result.capture_index = capture_index
    result.start_cycle = start_cycle
    result.ref_start = ref_start

    for band in range(2):
        if config.enabled(band):
            result.band[band] = extract(obs, config.frequency(band), capture_index,
                                        config.fine_delay(band), config.fractional_delay(band))

    for band in range(2):
        if not config.enabled(band):
            continue
        other_enabled = config.enabled(1 - band)
        other = result.band[1 - band] if other_enabled else None
        sums = gram_sums(result.band[band], other, ref[:, band, :])
        result.gram[band] = sums
        words = gram_image(sums, config.diag_load, other_enabled)
        solved, words = solve(words, ORDER if other_enabled else 16, config.pivot_threshold)
        result.solved[band] = solved
        result.solve[band] = words
        if not solved:
            result.status |= STATUS_FAIL[band]

    if result.status == 0:
        result.status = STATUS_DONE
        for band in range(2):
            for p in range(ORDER):
                result.beats.append(result.solve[band][COEF_BASE + p] if config.enabled(band) else 0)
    return result


def coefficients(words):
    """Coefficients w(0..19) of a solve image as complex128."""
    out = np.zeros(ORDER, dtype=np.complex128)
    for p in range(ORDER):
        word = words[COEF_BASE + p]
        out[p] = complex(fp32.to_float(word & MASK32), fp32.to_float(word >> 32))
    return out
