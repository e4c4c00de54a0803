import math
import random
import sys
import traceback
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp32  # noqa: E402
import make_cases  # noqa: E402
import oeq_model as model  # noqa: E402

RSQRT_ULP_BOUND = 2.0
RSQRT_LOW = 0x01000000  # 2^-125
RSQRT_HIGH = 0x7E000000  # 2^125
EXTRACT_LSB_BOUND = 2.0
SOLVE_BOUND_FACTOR = 4  # relative error bound is this x cond(R) x 2^-24


def expect_failure(check, *args):
    try:
        check(*args)
    except AssertionError:
        return
    raise AssertionError("check passed on a bad input")


# EXACT FP32 REFERENCE

def exact_value(x):
    """Fraction, or 'inf' / '-inf' / 'nan'; a subnormal reads as a signed zero."""
    field = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    negative = x >> 31
    if field == 255:
        if fraction:
            return "nan"
        return "-inf" if negative else "inf"
    if field == 0:
        return Fraction(0)
    value = Fraction(fraction | 0x800000) * Fraction(2) ** (field - 150)
    return -value if negative else value


def is_negative(x):
    return x >> 31 == 1


def exact_round(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = math.floor(scaled)
    rest = scaled - significand
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and significand % 2):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return 0
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def exact_fma(a, b, c):
    va, vb, vc = exact_value(a), exact_value(b), exact_value(c)
    if "nan" in (va, vb, vc):
        return fp32.QNAN
    infinite_product = isinstance(va, str) or isinstance(vb, str)
    if infinite_product:
        if (not isinstance(va, str) and va == 0) or (not isinstance(vb, str) and vb == 0):
            return fp32.QNAN
        product_negative = is_negative(a) != is_negative(b)
        if isinstance(vc, str) and (vc == "-inf") != product_negative:
            return fp32.QNAN
        return 0xFF800000 if product_negative else 0x7F800000
    if isinstance(vc, str):
        return 0xFF800000 if vc == "-inf" else 0x7F800000
    return exact_round(va * vb + vc)


EDGE_OPERANDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x33800000, 0xB3800000,
    0x33000000, 0x34000000, 0x3FC00000, 0x40000000, 0x1F800000, 0x20000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x73800000, 0x7F800000, 0xFF800000, 0x7FC00000,
    0xFFC00001, 0x7F800001,
]

TIE_CASES = [
    (0x3F800000, 0x3F800000, 0x33800000),  # 1 + 2^-24, ties down to even
    (0x3F800001, 0x3F800000, 0x33800000),  # (1 + 2^-23) + 2^-24, ties up to even
    (0x3F800000, 0x7F7FFFFF, 0x73800000),  # max + half an ulp overflows
    (0x1F800000, 0x20000000, 0x00000000),  # 2^-64 x 2^-63 is exactly 2^-127, flushed
    (0x1FFFFFFF, 0x1FFFFFFF, 0x00000000),
    (0x3F800001, 0xBF800001, 0x3F800000),
]


def fma_operands(count, seed=11):
    rng = random.Random(seed)
    operands = list(TIE_CASES)
    for a in EDGE_OPERANDS:
        for b in EDGE_OPERANDS[::3]:
            for c in EDGE_OPERANDS[::2]:
                operands.append((a, b, c))
    for _ in range(count):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        # near cancellation, close to the product, and far away
        product = fp32.fma(a, b, 0)
        kind = rng.randrange(3)
        if kind == 0 and fp32.is_finite(product):
            c = fp32.negate(product) ^ rng.getrandbits(3)
        elif kind == 1:
            field = (((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randrange(-30, 30)) % 256
            c = (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)
        else:
            c = rng.getrandbits(32)
        operands.append((a, b, c))
    return operands


def check_fma(fma, count=3000):
    for a, b, c in fma_operands(count):
        expected = exact_fma(a, b, c)
        got = fma(a, b, c)
        assert got == expected, f"fma({a:08x}, {b:08x}, {c:08x}) = {got:08x}, expected {expected:08x}"


def ties_away(sign, magnitude, exponent):
    # Rounds half away from zero, to show that the FMA check sees the tie rule.
    excess = magnitude.bit_length() - 24
    if excess > 0 and (magnitude >> (excess - 1)) & 1 and not magnitude & ((1 << (excess - 1)) - 1):
        magnitude += 1 << (excess - 1)
    return ROUND_PACK(sign, magnitude, exponent)


ROUND_PACK = fp32.round_pack


def test_fma_against_exact():
    check_fma(fp32.fma)


def test_fma_check_sees_tie_rule():
    with mock.patch.object(fp32, "round_pack", ties_away):
        expect_failure(check_fma, fp32.fma, 200)


def test_fma_signed_zero_and_specials():
    assert fp32.fma(0x80000000, 0x3F800000, 0x80000000) == 0
    assert fp32.fma(0x3F800000, 0xBF800000, 0x3F800000) == 0
    assert fp32.fma(0x807FFFFF, 0x3F800000, 0x00000000) == 0
    assert fp32.fma(0x7F800000, 0x00000001, 0x3F800000) == fp32.QNAN
    assert fp32.fma(0x7F800000, 0x3F800000, 0xFF800000) == fp32.QNAN
    assert fp32.fma(0xFFC00001, 0x3F800000, 0x3F800000) == fp32.QNAN
    assert fp32.fma(0x7F7FFFFF, 0x40000000, 0) == 0x7F800000
    assert fp32.fma(0x7F7FFFFF, 0xC0000000, 0) == 0xFF800000
    assert fp32.fma(0x7F7FFFFF, 0x7F7FFFFF, 0xFF800000) == 0xFF800000


# CONVERSION

def conversion_values():
    values = [0, 1, -1, 2047, -2048, (1 << 39) - 1, -(1 << 39), (1 << 128), -(1 << 200)]
    for shift in range(24, 60):
        base = 1 << shift
        half = 1 << (shift - 24)
        for offset in (half, 3 * half, half - 1, half + 1, 2 * half):
            values.append(base + offset)
            values.append(-(base + offset))
    rng = random.Random(5)
    values += [rng.randrange(-(1 << 40), 1 << 40) for _ in range(2000)]
    return values


def check_conversion(convert):
    for value in conversion_values():
        expected = exact_round(Fraction(value))
        got = convert(value)
        assert got == expected, f"from_int({value}) = {got:08x}, expected {expected:08x}"


def truncate(sign, magnitude, exponent):
    excess = magnitude.bit_length() - 24
    if excess > 0:
        magnitude = (magnitude >> excess) << excess
    return ROUND_PACK(sign, magnitude, exponent)


def test_conversion_ties():
    check_conversion(fp32.from_int)
    assert fp32.from_int((1 << 24) + 1) == 0x4B800000
    assert fp32.from_int((1 << 24) + 3) == 0x4B800002


def test_conversion_check_sees_truncation():
    with mock.patch.object(fp32, "round_pack", truncate):
        expect_failure(check_conversion, fp32.from_int)


def test_compare():
    assert fp32.greater(0x3F800000, 0x00000000)
    assert not fp32.greater(0x00000000, 0x80000000)
    assert not fp32.greater(0x00000001, 0x00000000)
    assert not fp32.greater(fp32.QNAN, 0)
    assert not fp32.greater(0x3F800000, fp32.QNAN)
    assert fp32.greater(0xBF800000, 0xC0000000)
    assert fp32.greater(0x7F800000, 0x7F7FFFFF)


# RECIPROCAL SQUARE ROOT

def test_rsqrt_seed_table():
    for index in range(16):
        m = 1 + ((index & 7) + 0.5) / 8
        v = m ** -0.5 if index >> 3 else (2 * m) ** -0.5
        assert fp32.RSQRT_TABLE[index] == round(256 * (2 * v - 1))
    assert fp32.rsqrt_seed(0x00000000) == fp32.POS_INF
    assert fp32.rsqrt_seed(0x80000000) == fp32.POS_INF
    assert fp32.rsqrt_seed(0x00000005) == fp32.POS_INF
    assert fp32.rsqrt_seed(0x80000005) == fp32.POS_INF
    assert fp32.rsqrt_seed(0xBF800000) == fp32.QNAN
    assert fp32.rsqrt_seed(0xFF800000) == fp32.QNAN
    assert fp32.rsqrt_seed(0x7F800000) == fp32.POS_ZERO
    assert fp32.rsqrt_seed(0x7FC00001) == fp32.QNAN
    assert fp32.rsqrt_seed(0x3F800000) == 0x3F78_8000


def rsqrt_error_ulp(d, y):
    if not fp32.is_finite(y) or fp32.exponent_field(y) == 0:
        return math.inf
    getcontext().prec = 50
    true = 1 / Decimal(fp32.to_float(d)).sqrt()
    ulp = Decimal(2) ** (fp32.exponent_field(y) - 150)
    return float(abs(Decimal(fp32.to_float(y)) - true) / ulp)


def rsqrt_inputs(count=4000, seed=3):
    rng = random.Random(seed)
    inputs = [RSQRT_LOW, RSQRT_HIGH - 1, 0x3F800000, 0x40000000]
    for field in (126, 127, 128, 129):
        for top in range(8):
            base = (field << 23) | (top << 20)
            inputs += [base, base | 0xFFFFF, base | 0x80000]
    for _ in range(count):
        field = rng.randrange(RSQRT_LOW >> 23, RSQRT_HIGH >> 23)
        inputs.append((field << 23) | rng.getrandbits(23))
    return inputs


def check_rsqrt(rsqrt, count=4000):
    worst = 0.0
    for d in rsqrt_inputs(count):
        error = rsqrt_error_ulp(d, rsqrt(d))
        assert error <= RSQRT_ULP_BOUND, f"rsqrt({d:08x}) is {error:.2f} ulp off"
        worst = max(worst, error)
    return worst


def test_rsqrt_accuracy():
    worst = check_rsqrt(fp32.rsqrt)
    print(f"rsqrt worst error {worst:.3f} ulp")


def test_rsqrt_check_sees_missing_step():
    with mock.patch.object(fp32, "RSQRT_STEPS", 2):
        expect_failure(check_rsqrt, fp32.rsqrt, 200)


def test_rsqrt_range_limits():
    # Below 2^-125 h flushes to zero, and just below 2^126 y*y does.
    assert rsqrt_error_ulp(0x00FFFFFF, fp32.rsqrt(0x00FFFFFF)) > 1e3
    assert rsqrt_error_ulp(0x7E7FFFFF, fp32.rsqrt(0x7E7FFFFF)) > 1e3
    assert fp32.rsqrt(fp32.ONE) == fp32.ONE


# CASES SHARED BY THE TESTS

_CASES = {}


def case(name):
    if not _CASES:
        for built in make_cases.build_cases():
            _CASES[built.name] = built
    built = _CASES[name]
    if built.result is None:
        built.result = model.run_update(built.stream, built.config)
    return built


# SOLVER

def hermitian(words):
    matrix = np.zeros((model.ORDER, model.ORDER), dtype=np.complex128)
    vector = np.zeros(model.ORDER, dtype=np.complex128)
    for p in range(model.ORDER):
        for q in range(p + 1):
            word = words[model.entry(p, q)]
            matrix[p, q] = complex(fp32.to_float(word & model.MASK32), fp32.to_float(word >> 32))
            matrix[q, p] = np.conj(matrix[p, q])
        word = words[210 + p]
        vector[p] = complex(fp32.to_float(word & model.MASK32), fp32.to_float(word >> 32))
    return matrix, vector


def check_solver(words, pivot_threshold, reference_words=None):
    matrix, vector = hermitian(words if reference_words is None else reference_words)
    expected = np.linalg.solve(matrix, vector)
    solved, result = model.solve(words, model.ORDER, pivot_threshold)
    assert solved, "solver failed its pivot test"
    got = model.coefficients(result)
    error = np.linalg.norm(got - expected) / np.linalg.norm(expected)
    bound = SOLVE_BOUND_FACTOR * np.linalg.cond(matrix) * 2.0 ** -24
    assert error <= bound, f"relative error {error:.3g} above {bound:.3g}"
    return error, bound


def test_solver_against_numpy():
    for name in ("workload", "delay_max", "full_scale", "band1_silent_loaded"):
        built = case(name)
        for band in range(2):
            words = model.gram_image(built.result.gram[band], built.config.diag_load, True)
            if not any(words[210:230]):
                continue
            error, bound = check_solver(words, built.config.pivot_threshold)
            print(f"{name} band {band} solve error {error:.3g} (bound {bound:.3g})")


def test_solver_check_sees_wrong_gram():
    built = case("workload")
    words = model.gram_image(built.result.gram[0], 0, True)
    conjugated = list(words)
    for p in range(model.ORDER):
        for q in range(p):
            j = model.entry(p, q)
            conjugated[j] = words[j] ^ (fp32.SIGN << 32)
    expect_failure(check_solver, conjugated, built.config.pivot_threshold, words)


def test_inactive_rows_solve_to_zero():
    result = case("band1_disabled").result
    for p in range(16, 20):
        assert result.solve[0][model.COEF_BASE + p] == 0


# BAND EXTRACTION

def float_extract(obs, frequency, capture_index, fine_delay, fractional_delay):
    """Same steps without integer rounding, with exact sine and cosine of the table angle."""
    samples = obs[:, 0] + 1j * obs[:, 1]
    index = np.arange(model.CAPTURE_SAMPLES)
    phase = (frequency * (capture_index + index)) & model.MASK32
    angle = 2 * np.pi * (phase >> 22) / 1024
    v = samples * np.exp(-1j * angle) * 32767 / 32768
    w = v.copy()
    w[1:] = v[1:] + fractional_delay / 16 * (v[:-1] - v[1:])
    taps = model.DECIMATION_TAPS / 32768
    newest = model.decimation_index(fine_delay)
    return (w[newest] * taps[None, :]).sum(axis=1)


def check_extractor(extract, built, band):
    config = built.config
    capture_index, _, _, obs, _ = model.capture(built.stream, config)
    arguments = (config.frequency(band), capture_index, config.fine_delay(band), config.fractional_delay(band))
    expected = float_extract(obs, *arguments)
    got = extract(obs, *arguments)
    valid = len(expected)
    error = max(np.abs(got[:valid, 0] - expected.real).max(), np.abs(got[:valid, 1] - expected.imag).max())
    assert error <= EXTRACT_LSB_BOUND, f"band {band} extraction off by {error:.2f} LSB"
    assert not np.any(got[valid:]), "invalid band samples are not zero"
    return error


def test_extractor_against_float():
    for name in ("workload", "delay_max", "delay_zero"):
        for band in range(2):
            error = check_extractor(model.extract, case(name), band)
            print(f"{name} band {band} extraction error {error:.2f} LSB")


def test_extractor_check_sees_wrong_delay():
    def late(obs, frequency, capture_index, fine_delay, fractional_delay):
        return model.extract(obs, frequency, capture_index, fine_delay, (fractional_delay + 1) % 16)
    expect_failure(check_extractor, late, case("workload"), 0)


def test_sine_table_rounding_is_clear():
    for x in range(257):
        value = 32767 * math.sin(math.pi * x / 512)
        assert abs(value - math.floor(value) - 0.5) > 1e-6


# CASE PROPERTIES

def test_trigger_later_close_to_phase0():
    change = make_cases.check_close(case("phase0").result, case("trigger_later").result)
    print(f"trigger_later moves the coefficients by {change:.3g} (tolerance {make_cases.TRIGGER_LATER_TOLERANCE})")
    expect_failure(make_cases.check_close, case("phase0").result, case("delay_zero").result)


def test_phases_identical():
    for t in range(1, 4):
        make_cases.check_same_result(case("phase0").result, case(f"phase{t}").result)
    expect_failure(make_cases.check_same_result, case("phase0").result, case("trigger_later").result)


def test_full_scale_saturates():
    built = case("full_scale")
    make_cases.check_saturates(built.result, built.stream)
    other = case("workload")
    expect_failure(make_cases.check_saturates, other.result, other.stream)


def test_reads_inside_capture():
    built = case("delay_max")
    make_cases.check_reads_inside(built.config, built.stream)
    short = model.Stream(built.stream.obs[:-1], built.stream.ref, built.stream.trigger_cycle, built.stream.ref_phase)
    expect_failure(make_cases.check_reads_inside, built.config, short)


def test_disabled_band_streams_zeros():
    make_cases.check_disabled_band(case("band1_disabled").result, 1)
    make_cases.check_disabled_band(case("band0_disabled").result, 0)
    expect_failure(make_cases.check_disabled_band, case("workload").result, 1)


def test_silent_band_rounds_to_zero():
    make_cases.check_silent(case("band1_silent").result, 1)
    expect_failure(make_cases.check_silent, case("workload").result, 1)


# CASE FILES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER, f"{path} lacks the header line"
    return [int(line, 16) for line in lines[1:]]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def stream_from_files(folder):
    config_words = read_hex(folder / "config.hex")
    obs_words = read_hex(folder / "obs.hex")
    ref_words = read_hex(folder / "ref.hex")
    config = model.Config(band_enable=config_words[0], delay_coarse=config_words[1],
                          freq=tuple(config_words[2:4]), offset=tuple(config_words[4:6]),
                          delay=tuple(config_words[6:8]), diag_load=config_words[8],
                          pivot_threshold=config_words[9])
    obs = np.array([[signed16(w), signed16(w >> 16)] for w in obs_words], dtype=np.int64)
    ref = np.array([[[signed16(w), signed16(w >> 16)], [signed16(w >> 32), signed16(w >> 48)]]
                    for w in ref_words], dtype=np.int64)
    stream = model.Stream(obs, ref, config_words[10], config_words[11], config_words[17])
    return config_words, config, stream


def check_case_folder(folder, obs_override=None):
    config_words, config, stream = stream_from_files(folder)
    if obs_override is not None:
        stream.obs = obs_override(stream.obs)
    assert config_words[12] == len(stream.obs) and config_words[13] == len(stream.ref), "stream lengths"
    assert not any(config_words[18:]), "reserved config words are not zero"
    result = model.run_update(stream, config)
    assert config_words[14] == result.capture_index, "CAPTURE_INDEX"
    assert config_words[15] == result.status, "STATUS"
    assert config_words[16] == len(result.beats), "beat count"
    beats = result.beats if result.beats else [0] * model.STREAM_BEATS
    assert read_hex(folder / "coef.hex") == beats, "coef.hex"
    for band in range(2):
        assert read_hex(folder / f"solve{band}.hex") == result.solve[band], f"solve{band}.hex"


def test_case_files_reproduce():
    folders = sorted(p for p in make_cases.CASES.iterdir() if p.is_dir())
    names = {p.name for p in folders}
    expected = {"workload", "delay_zero", "delay_max", "phase0", "phase1", "phase2", "phase3",
                "trigger_later", "band1_disabled", "band1_silent", "band1_silent_loaded",
                "zero_capture", "near_singular", "full_scale"}
    assert expected <= names, f"missing cases {sorted(expected - names)}"
    for folder in folders:
        check_case_folder(folder)


def test_case_file_check_sees_changed_sample():
    def flip(obs):
        changed = obs.copy()
        changed[2000, 0] ^= 0x100
        return changed
    expect_failure(check_case_folder, make_cases.CASES / "workload", flip)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            traceback.print_exc()
            print(f"FAIL {name}")
            failed += 1
        else:
            print(f"PASS {name}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
