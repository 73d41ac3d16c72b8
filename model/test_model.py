# -----------------------------------------------------------------------------
# test_model.py : self-test of the reference model
# -----------------------------------------------------------------------------

import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import attn_model as model  # noqa: E402
from attn_model import Command, LoadPort, StreamError  # noqa: E402


def expect_equal(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual!r}, expected {expected!r}")


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------

def test_fp8_decoding():
    known = {
        0x7E: Fraction(448),
        0xFE: Fraction(-448),
        0x38: Fraction(1),
        0xB8: Fraction(-1),
        0x01: Fraction(1, 512),
        0x81: Fraction(-1, 512),
        0x07: Fraction(7, 512),
        0x08: Fraction(1, 64),
        0x00: Fraction(0),
        0x80: Fraction(0),
        0x3C: Fraction(3, 2),
    }
    for byte, value in known.items():
        expect_equal(model.fp8_value(byte), value, f"FP8 {byte:#04x}")
    for byte in (0x7F, 0xFF):
        expect_equal(model.is_nan(byte), True, f"NaN flag of {byte:#04x}")
        expect_equal(model.decode_fp8(byte)[1], 0, f"NaN mantissa of {byte:#04x}")
    expect_equal(sum(model.is_nan(byte) for byte in range(256)), 2, "number of NaN encodings")


def test_exp2_table():
    table = model.exp2_table()
    expect_equal(len(table), 65, "table length")
    expect_equal(table[0], 1 << 20, "TAB[0]")
    expect_equal(table[64], 1 << 21, "TAB[64]")
    expect_equal(table[2], 1071537, "TAB[2] rounds up")
    expect_equal(table[32], 1482910, "TAB[32]")
    expect_equal(all(table[i] < table[i + 1] for i in range(64)), True, "table rises")
    expect_equal(all(table[i] < 1 << 21 for i in range(64)), True, "TAB[i] < 2^21 below 64")
    expect_equal(model.exp2_weight(0, 0), 1 << 15, "weight of 2^0")
    expect_equal(model.exp2_weight((1 << 18) - 1, 0), 65535, "largest weight")
    expect_equal(model.exp2_weight(0, 15), 1, "weight 2^-15")
    expect_equal(model.exp2_weight(0, 16), 0, "weight 2^-16 truncates")
    expect_equal(model.exp2_weight((1 << 18) - 1, 17), 0, "down shift of 22")
    half_step = (table[1] - table[0]) * 2048 >> 12
    expect_equal(model.exp2_weight(2048, 0), (table[0] + half_step) >> 5, "interpolation")


def test_generated_table_matches():
    text = pathlib.Path(__file__).resolve().parent.parent.joinpath("rtl", "attn_exp2_table.sv").read_text()
    table = model.exp2_table()
    for index in range(64):
        for name, offset in (("base", 0), ("next", 1)):
            line = f"6'd{index:<2} : {name} = 22'd{table[index + offset]};"
            if line not in text:
                raise AssertionError(f"generated table lacks '{line}'")


def test_bf16_rounding():
    unit = 1 << 15
    cases = [
        ((256 + 1) << 16, unit, 0x3F80, "tie to even, down"),
        ((256 + 3) << 16, unit, 0x3F82, "tie to even, up"),
        ((512 + 1) << 15, unit, 0x3F80, "below half, down"),
        ((512 + 3) << 15, unit, 0x3F81, "above half, up"),
        ((511 << 16), unit, 0x4000, "mantissa carry"),
        (-((256 + 3) << 16), unit, 0xBF82, "negative tie"),
        (0, unit, 0x0000, "zero"),
        (1, (1 << 24) - 1, model.bf16_from_ratio(1, ((1 << 24) - 1) << 9, False), "smallest ratio"),
    ]
    for accumulator, running_sum, expected, what in cases:
        expect_equal(model.result_bf16(accumulator, running_sum), expected, f"BF16 {what}")


def nearest_bf16(value):
    """Independent rounding: nearest of the two neighbouring BF16 magnitudes, ties to the even one."""
    magnitude = abs(value)
    exponent = 0
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    step = Fraction(2) ** (exponent - 7)
    low = (magnitude // step) * step
    high = low + step
    if magnitude - low < high - magnitude or (magnitude - low == high - magnitude and (low / step) % 2 == 0):
        chosen = low
    else:
        chosen = high
    mantissa = chosen / Fraction(2) ** exponent * 128
    if mantissa == 256:
        mantissa, exponent = Fraction(128), exponent + 1
    bits = (exponent + 127) << 7 | int(mantissa) - 128
    return bits | (0x8000 if value < 0 else 0)


def test_bf16_against_fractions():
    rng = random.Random(11)
    for number in range(3000):
        running_sum = rng.randrange(1 << 15, 1 << 24)
        accumulator = rng.randrange(-(1 << 43), 1 << 43) >> rng.randrange(0, 40)
        if number % 3 == 0:
            running_sum = 1 << rng.randrange(15, 24)
            accumulator = rng.choice((-1, 1)) * (2 * rng.randrange(128, 256) + 1) << rng.randrange(0, 33)
        if accumulator == 0:
            continue
        value = Fraction(accumulator, running_sum << 9)
        expect_equal(model.result_bf16(accumulator, running_sum), nearest_bf16(value),
                     f"BF16 of {accumulator}/{running_sum}")


def test_maximum_and_rescale():
    expect_equal(model.maximum_step(5 << 18, None, True), (5, 0, 1 << 15), "first key")
    expect_equal(model.maximum_step(105 << 18, 5, False)[:2], (105, 63), "shift saturates at 63")
    expect_equal(model.maximum_step(8 << 18, 5, False)[:2], (8, 3), "shift")
    expect_equal(model.maximum_step(-95 << 18, 5, False), (5, 0, 0), "down shift saturates")
    expect_equal(model.maximum_step((2 << 18) | 1, 5, False), (5, 0, model.exp2_weight(1, 3)), "down shift")
    expect_equal(model.maximum_step(5 << 18, 5, False)[:2], (5, 0), "equal floor keeps the maximum")
    expect_equal(model.rescale(-1, 5), -1, "arithmetic shift truncates down")
    expect_equal(model.rescale(-(1 << 43), 50), -1, "long shift of a negative value")
    expect_equal(model.rescale(-(1 << 43), 63), 0, "shift 63 clears")
    expect_equal(model.value_term(1 << 15, 0x38), 1 << 24, "term of 1.0 x 1.0")
    expect_equal(model.value_term(1 << 15, 0xFF), 0, "NaN V gives no term")


# -----------------------------------------------------------------------------
# Whole blocks
# -----------------------------------------------------------------------------

def random_block(rng, nodes):
    def operand(sigma, limit):
        return [model.fp8_from_float(max(-limit, min(limit, rng.gauss(0, sigma)))) for _ in range(model.DIMS)]
    keys = [operand(2.0, 8.0) for _ in range(model.KEYS)]
    values = [operand(4.0, 16.0) for _ in range(model.KEYS)]
    rows = [operand(1.0, 8.0) for _ in range(model.ROWS)]
    codes = [[rng.randrange(model.CODES) for _ in range(model.ROWS)] for _ in range(model.KEYS)]
    bias = [rng.randrange(-(16 << 18), 16 << 18) for _ in range(model.CODES)]
    return rows, keys, values, codes, bias, nodes


def test_single_key_returns_v():
    rng = random.Random(12)
    rows, keys, values, codes, bias, _ = random_block(rng, 1)
    results, nan = model.run_block(rows, keys, values, codes, bias, 1)
    for row in range(model.ROWS):
        for dim in range(model.DIMS):
            expect_equal(model.bf16_value(results[row][dim]), model.fp8_value(values[0][dim]), f"N = 1 row {row}")
    expect_equal(nan, False, "no NaN")


def test_float_cross_check():
    rng = random.Random(13)
    for nodes in (256, 37):
        block = random_block(rng, nodes)
        results, _ = model.run_block(*block)
        reference = model.reference_block(*block)
        for row in range(model.ROWS):
            scale = max(abs(value) for value in reference[row]) or 1.0
            for dim in range(model.DIMS):
                error = abs(float(model.bf16_value(results[row][dim])) - reference[row][dim]) / scale
                if error > 0.01:
                    raise AssertionError(f"N = {nodes} row {row} dim {dim}: relative error {error:.4f}")


def test_unused_keys_are_skipped():
    rng = random.Random(14)
    rows, keys, values, codes, bias, _ = random_block(rng, 40)
    clean, _ = model.run_block(rows, keys, values, codes, bias, 40)
    for key in range(40, model.KEYS):
        keys[key] = [0x7F] * model.DIMS
        values[key] = [0xFF] * model.DIMS
    skipped, nan = model.run_block(rows, keys, values, codes, bias, 40)
    expect_equal(skipped, clean, "keys at or beyond N change nothing")
    expect_equal(nan, False, "NaN beyond N is not flagged")


# -----------------------------------------------------------------------------
# Load-port protocol
# -----------------------------------------------------------------------------

def beat(tag, payload=0):
    return Command(model.OP_LOAD, tag, payload)


def loaded_port():
    """Bias table, one job of two blocks with N = 256, bank A and block 0 complete."""
    port = LoadPort(drain_bounded=False)
    for tag, payload in model.bias_beats([0] * model.CODES):
        port.feed(beat(tag, payload))
    port.feed(Command(model.OP_WRITE, 0, model.REG_BLOCKS << 32 | 1))
    port.feed(Command(model.OP_START))
    zeros = [[0x38] * model.DIMS for _ in range(model.KEYS)]
    for tag, payload in model.kv_beats(zeros, zeros):
        port.feed(beat(tag, payload))
    for tag, payload in model.q_beats([[0x38] * model.DIMS] * model.ROWS):
        port.feed(beat(tag, payload))
    for tag, payload in model.codes_beats([[0] * model.ROWS] * model.KEYS):
        port.feed(beat(tag, payload))
    return port


def test_protocol_errors():
    port = LoadPort(drain_bounded=False)
    port.feed(beat(5))
    port.feed(Command(model.OP_START))
    port.feed(beat(model.TAG_BIAS))
    port.feed(Command(model.OP_START))
    port.feed(Command(model.OP_START))
    expect_equal(port.errors, model.ERROR_TAG | model.ERROR_BIAS | model.ERROR_START, "ERRORS")
    expect_equal(len(port.jobs), 2, "the third start is ignored")


def test_timing_dependent_beat_is_refused():
    port = loaded_port()
    try:
        port.feed(beat(model.TAG_Q))
    except StreamError:
        pass
    else:
        raise AssertionError("a Q beat right after block 0 became ready was accepted")
    port = loaded_port()
    for _ in range(40):
        port.feed(beat(model.TAG_CODES))
    port.feed(beat(model.TAG_Q))
    expect_equal(port.errors, 0, "Q beat well after the start")


def test_bank_in_use():
    port = loaded_port()
    ones = [[0x38] * model.DIMS for _ in range(model.KEYS)]
    for tag, payload in model.kv_beats(ones, ones):
        port.feed(beat(tag, payload))
    port.feed(beat(model.TAG_K))
    expect_equal(port.errors, model.ERROR_KV, "K/V beat for the bank of an unfinished job")


TESTS = [
    test_fp8_decoding,
    test_exp2_table,
    test_generated_table_matches,
    test_bf16_rounding,
    test_bf16_against_fractions,
    test_maximum_and_rescale,
    test_single_key_returns_v,
    test_float_cross_check,
    test_unused_keys_are_skipped,
    test_protocol_errors,
    test_timing_dependent_beat_is_refused,
    test_bank_in_use,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
        except (AssertionError, StreamError, OverflowError) as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
        else:
            print(f"pass {test.__name__}")
    print(f"{len(TESTS) - failures} of {len(TESTS)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
