# Dhahran-DIT reference model tests

import contextlib
import io
import random
import sys
import time
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import dit_model as model
from dit_model import bf16_mul, fp32_add, round_bf16

INFINITY = 0x7F800000
NAN = 0x7FC00000


def bf16(value):
    return model.bf16_from_float(value)


def fp32(value):
    return numpy.array(value, dtype=numpy.float32).view(numpy.uint32).item()


def expect_bits(got, want, what=""):
    assert got == want, f"{what}: got {got:#x}, expected {want:#x}"


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__}{arguments} passed on a wrong value")


# Independent float64 path

def numpy_bf16(values):
    bits = numpy.asarray(values, dtype=numpy.uint32)
    result = (bits << 16).view(numpy.float32).astype(numpy.float64)
    flushed = (bits & 0x7F80) == 0
    return numpy.where(flushed, numpy.where(bits & 0x8000, -0.0, 0.0), result)


def numpy_flush(values):
    # Values below 2^-126 become zeros of their own sign, values from 2^128 up become infinities.
    with numpy.errstate(over="ignore", invalid="ignore"):
        values = numpy.where(numpy.abs(values) < 2.0 ** -126, numpy.copysign(0.0, values), values)
        return numpy.where(numpy.abs(values) >= 2.0 ** 128, numpy.copysign(numpy.inf, values), values)


def numpy_product(a, b):
    with numpy.errstate(invalid="ignore"):
        return numpy_flush(numpy_bf16(a) * numpy_bf16(b))


def numpy_add(x, y):
    # A float64 sum of two FP32 values rounded once more to FP32 is correctly rounded, because 53 >= 2 x 24 + 2.
    with numpy.errstate(over="ignore", invalid="ignore"):
        total = (x + y).astype(numpy.float32).astype(numpy.float64)
        return numpy_flush(numpy.where(numpy.isnan(total), numpy.nan, total))


def numpy_bits(values):
    bits = numpy.asarray(values, dtype=numpy.float64).astype(numpy.float32).view(numpy.uint32).astype(numpy.int64)
    return numpy.where(numpy.isnan(values), NAN, bits)


def numpy_round_bf16(values):
    bits = numpy_bits(values)
    upper = bits >> 16
    lower = bits & 0xFFFF
    upper = upper + ((lower > 0x8000) | ((lower == 0x8000) & ((upper & 1) == 1)))
    return numpy.where(numpy.isnan(values), 0x7FC0, upper)


def numpy_forward(features):
    features = numpy.array(features, dtype=numpy.int64)
    pairs = model.pair_order()
    rows = features[[a for a, _ in pairs]]
    columns = features[[b for _, b in pairs]]
    total = numpy.zeros(len(pairs))
    for e in range(model.ELEMENTS):
        total = numpy_add(total, numpy_product(rows[:, e], columns[:, e]))
    return numpy_round_bf16(total)


def numpy_backward(features, dense, symmetric):
    features = numpy.array(features, dtype=numpy.int64)
    symmetric = numpy.array(symmetric, dtype=numpy.int64)
    total = numpy.zeros((model.FEATURES, model.ELEMENTS))
    total[0] = numpy_add(total[0], numpy_product(numpy.full(model.ELEMENTS, model.BF16_ONE), dense))
    for j in range(model.FEATURES):
        total = numpy_add(total, numpy_product(symmetric[:, j:j + 1], features[j:j + 1, :]))
    return numpy_round_bf16(total)


def random_sample(seed):
    generator = random.Random(seed)

    def value():
        return (generator.getrandbits(1) << 15) | ((110 + generator.getrandbits(5)) << 7) | generator.getrandbits(7)

    features = [[value() for _ in range(model.ELEMENTS)] for _ in range(model.FEATURES)]
    gradient = [[value() for _ in range(model.LANES)] for _ in range(model.GRADIENT_BEATS)]
    return features, gradient


# Products

def test_products():
    expect_bits(bf16_mul(bf16(1.5), bf16(1.5)), fp32(2.25), "1.5 x 1.5")
    expect_bits(bf16_mul(bf16(-2.0), bf16(3.0)), fp32(-6.0), "-2 x 3")
    expect_bits(bf16_mul(0x3F81, 0x3F81), 0x3F820200, "(1 + 2^-7)^2")
    expect_bits(bf16_mul(0x3FFF, 0x3FFF), 0x407E0100, "(2 - 2^-7)^2")
    expect_bits(bf16_mul(model.BF16_ONE, 0x0042), 0x00000000, "1 x subnormal")
    expect_bits(bf16_mul(bf16(-1.0), 0x0042), 0x80000000, "-1 x subnormal")


def test_product_range():
    expect_bits(bf16_mul(bf16(2.0 ** 64), bf16(2.0 ** 64)), INFINITY, "2^128")
    expect_bits(bf16_mul(bf16(-(2.0 ** 64)), bf16(2.0 ** 64)), 0xFF800000, "-2^128")
    expect_bits(bf16_mul(bf16(1.9921875 * 2.0 ** 63), bf16(2.0 ** 64)), 0x7F7F0000, "largest below 2^128")
    expect_bits(bf16_mul(bf16(2.0 ** -63), bf16(2.0 ** -63)), 0x00800000, "2^-126")
    expect_bits(bf16_mul(bf16(1.9921875 * 2.0 ** -64), bf16(2.0 ** -63)), 0x00000000, "below 2^-126")
    expect_bits(bf16_mul(bf16(-(2.0 ** -70)), bf16(2.0 ** -70)), 0x80000000, "underflow keeps the sign")


def test_product_specials():
    infinity, negative_infinity = bf16(float("inf")), bf16(float("-inf"))
    expect_bits(bf16_mul(infinity, 0x0000), NAN, "inf x 0")
    expect_bits(bf16_mul(0x8000, negative_infinity), NAN, "-0 x -inf")
    expect_bits(bf16_mul(infinity, 0x0001), NAN, "inf x subnormal")
    expect_bits(bf16_mul(infinity, bf16(-2.0)), 0xFF800000, "inf x -2")
    expect_bits(bf16_mul(negative_infinity, negative_infinity), INFINITY, "-inf x -inf")
    expect_bits(bf16_mul(0x7F81, bf16(1.0)), NAN, "NaN x 1")
    expect_bits(bf16_mul(0xFFC1, 0x0000), NAN, "NaN x 0")


# Sums

def test_sums():
    expect_bits(fp32_add(fp32(1.0), fp32(2.0)), fp32(3.0), "1 + 2")
    expect_bits(fp32_add(fp32(1.5), fp32(-0.25)), fp32(1.25), "1.5 - 0.25")
    expect_bits(fp32_add(fp32(-3.0), fp32(1.0)), fp32(-2.0), "-3 + 1")
    expect_bits(fp32_add(fp32(1.0), fp32(2.0 ** -30)), fp32(1.0), "1 + 2^-30")


def test_ties():
    expect_bits(fp32_add(fp32(1.0), fp32(2.0 ** -24)), 0x3F800000, "1 + 2^-24 ties to even")
    expect_bits(fp32_add(0x3F800001, fp32(2.0 ** -24)), 0x3F800002, "odd + half ulp rounds up")
    expect_bits(fp32_add(fp32(1.0), fp32(3 * 2.0 ** -24)), 0x3F800002, "1 + 1.5 ulp")
    expect_bits(fp32_add(0x3FFFFFFF, fp32(2.0 ** -24)), 0x40000000, "carry into the exponent")
    expect_bits(fp32_add(fp32(1.0), fp32(-(2.0 ** -25))), 0x3F800000, "tie below a power of two")
    expect_bits(fp32_add(fp32(1.0), 0xB3000001), 0x3F7FFFFF, "just past the tie below a power of two")
    expect_bits(fp32_add(fp32(1.0), fp32(-1.9921875 * 2.0 ** -26)), 0x3F800000, "26 places apart")


def test_signed_zeros():
    expect_bits(fp32_add(0x00000000, 0x00000000), 0x00000000, "+0 + +0")
    expect_bits(fp32_add(0x80000000, 0x80000000), 0x80000000, "-0 + -0")
    expect_bits(fp32_add(0x00000000, 0x80000000), 0x00000000, "+0 + -0")
    expect_bits(fp32_add(0x80000000, 0x00000000), 0x00000000, "-0 + +0")
    expect_bits(fp32_add(fp32(1.5), fp32(-1.5)), 0x00000000, "1.5 - 1.5")
    expect_bits(fp32_add(fp32(-1.5), fp32(1.5)), 0x00000000, "-1.5 + 1.5")
    expect_bits(fp32_add(0x80000000, fp32(-2.0)), fp32(-2.0), "-0 - 2")
    expect_bits(fp32_add(fp32(1.5 * 2.0 ** -126), fp32(-1.75 * 2.0 ** -126)), 0x80000000, "flush keeps the sign")
    expect_bits(fp32_add(fp32(1.75 * 2.0 ** -126), fp32(-1.5 * 2.0 ** -126)), 0x00000000, "flush to +0")


def test_sum_specials():
    expect_bits(fp32_add(0x7F7FFFFF, fp32(2.0 ** 103)), INFINITY, "overflow after rounding")
    expect_bits(fp32_add(0x7F7FFFFF, fp32(2.0 ** 102)), 0x7F7FFFFF, "largest stays")
    expect_bits(fp32_add(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000, "negative overflow")
    expect_bits(fp32_add(INFINITY, 0xFF800000), NAN, "inf - inf")
    expect_bits(fp32_add(INFINITY, INFINITY), INFINITY, "inf + inf")
    expect_bits(fp32_add(0xFF800000, fp32(1e30)), 0xFF800000, "-inf + finite")
    expect_bits(fp32_add(0x7F800001, fp32(1.0)), NAN, "signalling NaN")
    expect_bits(fp32_add(0x00000000, 0xFFC00123), NAN, "NaN payload")


def test_round_bf16():
    cases = {0x3F808000: 0x3F80, 0x3F818000: 0x3F82, 0x3F808001: 0x3F81, 0x3F807FFF: 0x3F80,
             0x3FFF8000: 0x4000, 0x7F7F8000: 0x7F80, 0xFF7F8000: 0xFF80, 0x80000000: 0x8000,
             0x7F800000: 0x7F80, 0x7F800001: 0x7FC0, 0xFFC00000: 0x7FC0, 0xBF818000: 0xBF82}
    for value, want in cases.items():
        expect_bits(round_bf16(value), want, f"round {value:#010x}")


def test_against_float64():
    generator = random.Random(7)
    xs, ys = [], []
    for _ in range(20000):
        x = (generator.getrandbits(1) << 31) | ((1 + generator.randrange(254)) << 23) | generator.getrandbits(23)
        spread = generator.choice([0, 1, 2, 24, 25, 26, 27, 60])
        exponent = min(254, max(1, ((x >> 23) & 0xFF) - generator.randrange(spread + 1)))
        y = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
        if generator.random() < 0.1:
            y = (x ^ 0x80000000) + generator.randrange(-3, 4)
        xs.append(x)
        ys.append(y & 0xFFFFFFFF)
    to_float = lambda bits: numpy.array(bits, dtype=numpy.uint32).view(numpy.float32).astype(numpy.float64)
    want = numpy_bits(numpy_add(to_float(xs), to_float(ys)))
    for x, y, expected in zip(xs, ys, want):
        expect_bits(fp32_add(x, y), int(expected), f"{x:#010x} + {y:#010x}")


# Layout

def test_packing_order():
    pairs = model.pair_order()
    assert len(pairs) == model.PAIRS == 496
    assert pairs[0] == (0, 1) and pairs[30] == (0, 31) and pairs[31] == (1, 2) and pairs[-1] == (30, 31)
    features = [[0] * model.ELEMENTS for _ in range(model.FEATURES)]
    for f in range(model.FEATURES):
        features[f][0] = bf16(float(f + 1))
    features[0][1] = 0x0003
    packed = model.forward(features)
    assert len(packed) == model.PACKED_BEATS == 39
    expect_bits(packed[0][0], bf16(1.0), "feature 0 element 0")
    expect_bits(packed[0][1], 0x0003, "feature 0 keeps a subnormal")
    expect_bits(packed[8][0], bf16(2.0), "D[0][1]")
    expect_bits(packed[8][1], bf16(3.0), "D[0][2]")
    expect_bits(packed[38][15], bf16(31.0 * 32.0), "D[30][31]")
    expect_bits(packed[38][14], bf16(30.0 * 32.0), "D[29][31]")


def test_beat_hex():
    lanes = list(range(1, 17))
    text = model.beat_hex(lanes)
    assert text.endswith("0001") and text.startswith("0010") and len(text) == 64
    assert model.beat_from_hex(text) == lanes


def test_gradient_out_order():
    assert model.PE_ROWS == 3
    assert model.gradient_out_order() == model.gradient_out_order(3)

    # order at PE_ROWS 3
    order = model.gradient_out_order(3)
    assert len(order) == model.GRADIENT_OUT_BEATS == 256
    assert order[0] == (0, 0) and order[1] == (1, 0) and order[2] == (2, 0) and order[3] == (0, 1)
    assert order[23] == (2, 7) and order[24] == (3, 0) and order[239] == (29, 7)
    assert order[240] == (30, 0) and order[241] == (31, 0) and order[242] == (30, 1) and order[255] == (31, 7)
    for R, rows in enumerate(model.row_blocks(3)):
        for q in range(8):
            for k in range(len(rows)):
                assert order[24 * R + len(rows) * q + k] == (3 * R + k, q)
    assert len(set(order)) == 256

    # order at PE_ROWS 4
    order = model.gradient_out_order(4)
    assert len(order) == 256
    assert order[0] == (0, 0) and order[1] == (1, 0) and order[3] == (3, 0) and order[4] == (0, 1)
    assert order[31] == (3, 7) and order[32] == (4, 0) and order[255] == (31, 7)
    for index, (f, chunk) in enumerate(order):
        assert index == 32 * (f // 4) + 4 * chunk + f % 4
    assert len(set(order)) == 256


def test_symmetric():
    _, gradient = random_sample(3)
    dense, symmetric = model.unpack_gradient(gradient)
    assert dense == sum(gradient[:8], [])
    for a in range(model.FEATURES):
        expect_bits(symmetric[a][a], 0, f"S[{a}][{a}]")
        for b in range(a + 1, model.FEATURES):
            assert symmetric[a][b] == symmetric[b][a]
    assert symmetric[0][1] == gradient[8][0] and symmetric[31][30] == gradient[38][15]


def test_dense_step():
    features, gradient = random_sample(4)
    gradient[0][3] = bf16(float("inf"))
    gradient[0][4] = bf16(float("-inf"))
    gradient[0][5] = 0x7FC1
    result = model.backward(features, gradient)
    expect_bits(result[0][3], INFINITY, "E[0][3]")
    expect_bits(result[0][4], 0xFF800000, "E[0][4]")
    expect_bits(result[0][5], NAN, "E[0][5]")
    for f in range(1, 4):
        assert all((value & INFINITY) != INFINITY for value in result[f]), f"row {f} is not finite"


def test_diagonal_term():
    features, gradient = random_sample(5)
    features[6][9] = bf16(float("inf"))
    result = model.backward(features, gradient)
    expect_bits(result[6][9], NAN, "0 x inf on the diagonal")


def test_forward_against_float64():
    features, _ = random_sample(1)
    features[3][10] = 0x0001
    features[4][11] = 0x8000
    packed = model.forward(features)
    want = numpy_forward(features)
    got = sum(packed[model.DENSE_BEATS:], [])
    mismatches = [index for index, (a, b) in enumerate(zip(got, want)) if a != b]
    assert not mismatches, f"pairs {mismatches[:5]} differ"


def test_backward_against_float64():
    features, gradient = random_sample(2)
    dense, symmetric = model.unpack_gradient(gradient)
    want = numpy_backward(features, dense, symmetric)
    for pe_rows in model.PE_ROWS_SUPPORTED:
        beats = model.gradient_out(features, gradient, pe_rows)
        for beat, (f, chunk) in zip(beats, model.gradient_out_order(pe_rows)):
            want_beat = [int(value) for value in want[f][16 * chunk:16 * (chunk + 1)]]
            assert beat == want_beat, f"PE_ROWS {pe_rows} row {f} chunk {chunk}"


def test_special_case_against_float64():
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "special"
    embeddings = model.read_beats(folder / "embeddings.hex")
    gradients = model.read_beats(folder / "gradients.hex")
    packed = model.read_beats(folder / "packed.hex")
    produced = model.read_beats(folder / "gradient_out.hex")
    samples = len(embeddings) // model.EMBEDDING_BEATS
    assert samples == 4
    for sample in range(samples):
        features = model.features_from_beats(embeddings[256 * sample:256 * (sample + 1)])
        dense, symmetric = model.unpack_gradient(gradients[39 * sample:39 * (sample + 1)])
        triangle = sum(packed[39 * sample + 8:39 * (sample + 1)], [])
        assert triangle == [int(value) for value in numpy_forward(features)], f"packed sample {sample}"
        want = numpy_backward(features, dense, symmetric)
        for index, (f, chunk) in enumerate(model.gradient_out_order()):
            beat = produced[256 * sample + index]
            assert beat == [int(value) for value in want[f][16 * chunk:16 * (chunk + 1)]], f"gradient sample {sample}"


# Cycle counts

def test_row_blocks():
    blocks = model.row_blocks(3)
    assert len(blocks) == 11 and blocks[0] == [0, 1, 2] and blocks[9] == [27, 28, 29] and blocks[10] == [30, 31]
    assert len(model.row_blocks(4)) == 8 and all(len(rows) == 4 for rows in model.row_blocks(4))
    assert model.row_block_bands(3) == [0, 1, 2, 2, 3, 4, 5, 5, 6, 7, 7]
    assert model.row_block_bands(4) == list(range(8))


def test_forward_blocks():
    for pe_rows in model.PE_ROWS_SUPPORTED:
        blocks = model.forward_blocks(pe_rows)
        want = [(R, C) for R in range(len(model.row_blocks(pe_rows))) for C in range((pe_rows * R + 1) // 4, 8)]
        assert blocks == want, f"PE_ROWS {pe_rows}"

        # each pair a < b covered once
        covered = [(a, b) for R, C in blocks for a in model.row_blocks(pe_rows)[R]
                   for b in range(4 * C, 4 * C + 4) if a < b]
        assert sorted(covered) == model.pair_order(), f"PE_ROWS {pe_rows}"
    per_row_block = [sum(1 for R, _ in model.forward_blocks(3) if R == row) for row in range(11)]
    assert per_row_block == [8, 7, 7, 6, 5, 4, 4, 3, 2, 1, 1]


def test_counts():
    assert len(model.forward_blocks(3)) == 48
    assert model.forward_job_cycles(3) == 12288
    assert model.backward_job_cycles(3) == 22592
    assert model.forward_job_cycles(3) + model.GAP_F == 12304
    assert model.backward_job_cycles(3) + model.GAP_B == 22624
    assert model.forward_job_cycles() == 12288 and model.backward_job_cycles() == 22592
    row = model.counts(3)
    assert row["forward_limit"] == 12800 and row["backward_limit"] == 24000
    assert row["forward_ok"] and row["backward_ok"]

    assert len(model.forward_blocks(4)) == 36
    assert model.forward_job_cycles(4) == 9216
    assert model.backward_job_cycles(4) == 16448
    assert model.forward_job_cycles(4) + model.GAP_F == 9232
    assert model.backward_job_cycles(4) + model.GAP_B == 16480
    row = model.counts(4)
    assert row["forward_ok"] and row["backward_ok"]

    assert not (model.counts(5)["forward_ok"] and model.counts(5)["backward_ok"])
    assert not (model.counts(6)["forward_ok"] and model.counts(6)["backward_ok"])


def test_workload():
    run = model.simulate_workload(3)
    assert run["forward_intervals"] == [12304] * 5
    assert run["backward_intervals"] == [22624] * 3

    run = model.simulate_workload(4)
    assert run["forward_intervals"] == [9232] * 5
    assert run["backward_intervals"] == [16480] * 3


def test_cycles_file():
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "random"
    values = [int(line, 16) for line in model.read_hex_lines(folder / "cycles.hex")]
    assert values == [5] + [12304] * 5 + [3] + [22624] * 3, f"cycles.hex holds {values}"


# Failure detection

def test_detects_a_wrong_value():
    expect_failure(expect_bits, fp32_add(fp32(1.0), fp32(2.0 ** -24)), 0x3F800001, "wrong tie")
    expect_failure(expect_bits, round_bf16(0x3F818000), 0x3F81, "wrong BF16 tie")


def test_detects_a_wrong_beat_order():
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "special"
    with contextlib.redirect_stdout(io.StringIO()):
        assert model.check_case(folder, pe_rows=3) == 0
    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        mismatches = model.check_case(folder, pe_rows=4)
    assert mismatches > 0, "the PE_ROWS 4 order passed on the PE_ROWS 3 case"
    assert "gradient_out beat" in report.getvalue() and "packed beat" not in report.getvalue()


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        started = time.time()
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
            continue
        passed += 1
        print(f"ok   {name} ({time.time() - started:.2f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
