#!/usr/bin/env python3
"""Self-test of the Mackenzie-SRP reference model."""

import math
import os
import sys
import tempfile
import traceback

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import srp_model as model  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect_fields(actual, **expected):
    for name, value in expected.items():
        if actual[name] != value:
            raise AssertionError(f"{name} is {actual[name]}, expected {value}")


def delay_word(speed, position, pair, data):
    return (1, 0x04 + speed, 2 * pair, position, data)


def write_all_delays(block, value=0):
    for speed in range(model.SPEEDS):
        for position in range(model.POSITIONS):
            for pair in range(model.CHANNELS // 2):
                block.beat(*delay_word(speed, position, pair, value))


def send_window(block, tag, samples=None, start=0, stop=model.CHANNELS * model.BINS):
    for index in range(start, stop):
        channel, bin_index = divmod(index, model.BINS)
        data = 0x7FFF0000 if samples is None else samples[channel][bin_index]
        block.beat(0, tag, channel, bin_index, data)


def phase_to_index(angle):
    return round(angle / (2 * math.pi) * 1024) % 1024


# Phasor table

@test
def table_end_values():
    assert model.QUARTER_SINE[0] == 0
    assert model.QUARTER_SINE[255] == 127
    assert model.COS_TABLE[0] == 127 and model.SIN_TABLE[0] == 0
    assert model.SIN_TABLE.min() == -127 and model.SIN_TABLE.max() == 127


@test
def table_quadrants():
    for n in (0, 100, 255):
        assert model.SIN_TABLE[n] == model.QUARTER_SINE[n]
        assert model.SIN_TABLE[512 + n] == -model.QUARTER_SINE[n]
        assert model.SIN_TABLE[256 + n] == model.QUARTER_SINE[255 - n]
    assert all(model.COS_TABLE[n] == model.SIN_TABLE[(n + 256) % 1024] for n in range(1024))


@test
def table_rounding_margin():
    # No table entry lies near a rounding half, so float error cannot flip one.
    fractions = [abs(127 * math.sin(2 * math.pi * (j + 0.5) / 1024) % 1 - 0.5) for j in range(256)]
    assert min(fractions) > 1e-6


# CORDIC

@test
def cordic_angle_constants():
    assert model.CORDIC_ANGLES == tuple(round(65536 * math.atan(2.0**-i) / (2 * math.pi))
                                        for i in range(14))


@test
def cordic_known_vectors():
    vectors = [(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20)), (30000, 40000),
               (-50000, 120000), (2**31, -(2**31 - 1)), (-(2**31), -(2**31)), (4096, -1),
               (-32767 * 32768, 5)]
    for p_i, p_q in vectors:
        index = int(model.cordic_phase(p_i, p_q)) >> 6
        difference = (index - phase_to_index(math.atan2(p_q, p_i)) + 512) % 1024 - 512
        assert abs(difference) <= 2, (p_i, p_q, index)


@test
def cordic_random_vectors():
    rng = np.random.default_rng(7)
    angle = rng.uniform(0, 2 * np.pi, 20000)
    radius = rng.uniform(2**12, 2**31, 20000)
    p_i = np.round(radius * np.cos(angle)).astype(np.int64)
    p_q = np.round(radius * np.sin(angle)).astype(np.int64)
    index = model.cordic_phase(p_i, p_q) >> 6
    reference = np.round(np.arctan2(p_q, p_i) / (2 * np.pi) * 1024) % 1024
    assert np.abs((index - reference + 512) % 1024 - 512).max() <= 2


# Conditioning

@test
def zero_sample():
    assert tuple(map(int, model.condition(0, 0, 32767, 0))) == (0, 0)
    assert tuple(map(int, model.condition(0, 0, -32768, -32768))) == (0, 0)
    assert tuple(map(int, model.condition(1234, -77, 0, 0))) == (0, 0)


@test
def unit_sample():
    assert tuple(map(int, model.condition(20000, 0, 32767, 0))) == (127, 0)
    assert tuple(map(int, model.condition(0, 20000, 32767, 0))) == (0, 127)
    assert tuple(map(int, model.condition(-20000, 0, 32767, 0))) == (-127, 0)


@test
def full_scale_never_minus_128():
    levels = np.array([32767, -32767, -32768, 0, 1, -1])
    x_i, x_q, k_i, k_q = np.meshgrid(levels, levels, levels, levels)
    out_i, out_q = model.condition(x_i.ravel(), x_q.ravel(), k_i.ravel(), k_q.ravel())
    assert out_i.min() >= -127 and out_q.min() >= -127
    assert out_i.max() <= 127 and out_q.max() <= 127
    out_i, out_q = model.condition(-32768, -32768, -32768, -32768)
    assert (int(out_i), int(out_q)) == (0, 127)


# Steering

def scalar_power(x_i, x_q, delays, bin_base):
    total = 0
    for b in range(model.BINS):
        beam_i = beam_q = 0
        for ch in range(model.CHANNELS):
            phase = (int(delays[ch]) * ((bin_base + b) % 65536)) % 65536
            w_i = int(model.COS_TABLE[phase >> 6])
            w_q = int(model.SIN_TABLE[phase >> 6])
            beam_i += int(x_i[ch, b]) * w_i - int(x_q[ch, b]) * w_q
            beam_q += int(x_i[ch, b]) * w_q + int(x_q[ch, b]) * w_i
        total += beam_i * beam_i + beam_q * beam_q
    return total


@test
def steering_matches_scalar_sum():
    rng = np.random.default_rng(3)
    x_i = rng.integers(-127, 128, (model.CHANNELS, model.BINS))
    x_q = rng.integers(-127, 128, (model.CHANNELS, model.BINS))
    delays = rng.integers(0, 65536, (4, model.CHANNELS))
    power = model.steer(x_i, x_q, delays, 65500)
    for c in range(4):
        assert int(power[c]) == scalar_power(x_i, x_q, delays[c], 65500)


@test
def steering_full_scale_fits():
    x = np.full((model.CHANNELS, model.BINS), 127)
    power = model.steer(x, x, np.zeros((1, model.CHANNELS), dtype=np.int64), 0)
    assert int(power[0]) == model.BINS * 2 * (model.CHANNELS * 127 * 127) ** 2
    assert int(model.report_power(power)[0]) < model.POWER_MAX


@test
def power_rounding():
    assert list(model.report_power(np.array([0, 2**14 - 1, 2**14, 3 * 2**15, 2**48]))) == \
        [0, 0, 1, 3, model.POWER_MAX]


# Peak and refinement

@test
def tie_goes_to_lower_index():
    powers = np.zeros(model.CANDIDATES, dtype=np.int64)
    powers[[4, 6, 68, 70]] = 50
    powers[[5, 69]] = 100
    peak, offset, flag = model.find_peak(powers)
    assert (peak, offset, flag) == (5, 0, 0)


@test
def offset_at_edges():
    powers = np.zeros(model.CANDIDATES, dtype=np.int64)
    powers[128], powers[129] = 100, 90
    assert model.find_peak(powers) == (128, 0, 1)
    powers[255] = 200
    assert model.find_peak(powers) == (255, 0, 1)


@test
def offset_zero_curvature():
    powers = np.full(model.CANDIDATES, 7, dtype=np.int64)
    assert model.refine(powers, 40) == (0, 1)


@test
def offset_values():
    powers = np.zeros(model.CANDIDATES, dtype=np.int64)
    powers[9:12] = (60, 100, 80)
    assert model.find_peak(powers) == (10, 42, 0)
    powers[9:12] = (80, 100, 60)
    assert model.find_peak(powers) == (10, -42, 0)
    powers[9:12] = (0, 100, 100)
    assert model.find_peak(powers) == (10, 128, 0)


# Report packing

@test
def window_report_fields():
    value = model.pack_window(0xA5, 200, -3, 1, 15, 0xDEADBEEF)
    expect_fields(model.unpack_window(value), kind=1, tag=0xA5, peak=200, offset=-3,
                  flag=1, lost=15, power=0xDEADBEEF)


@test
def helper_rejects_wrong_value():
    value = model.pack_window(1, 2, 3, 0, 0, 4)
    try:
        expect_fields(model.unpack_window(value), peak=3)
    except AssertionError:
        return
    raise AssertionError("a wrong expected peak was not detected")


@test
def bist_status():
    block = model.SrpBlock()
    block.bist()
    block.bist(failing_macro="delay table speed 2")
    assert [value for _, value, _ in block.reports] == [3 << 62, (3 << 62) | 0x40]


# Delay row staging

@test
def partial_row_changes_nothing():
    block = model.SrpBlock()
    write_all_delays(block, 0x11112222)
    block.beat(*delay_word(2, 9, 5, 0x33334444))
    block.beat(*delay_word(2, 10, 5, 0x55556666))
    assert (block.delays[2, 9:11] == np.where(np.arange(32) % 2, 0x1111, 0x2222)).all()


@test
def row_in_any_order_with_replacement():
    block = model.SrpBlock()
    write_all_delays(block)
    for pair, data in ((7, 7), (4, 0xDEAD0004), (7, 0x00070007), (6, 0x00060006), (5, 0x00050005)):
        block.beat(*delay_word(1, 12, pair, data))
    assert list(block.delays[1, 12, 8:16]) == [4, 0xDEAD, 5, 5, 6, 6, 7, 7]
    assert not block.delays[1, 12, :8].any() and not block.delays[1, 12, 16:].any()


@test
def row_change_discards_staged_words():
    block = model.SrpBlock()
    write_all_delays(block)
    for pair in (0, 1, 2):
        block.beat(*delay_word(0, 3, pair, 0x00010001))
    block.beat(*delay_word(0, 4, 3, 0x00020002))
    block.beat(*delay_word(0, 3, 3, 0x00030003))
    assert not block.delays[0, 3].any() and not block.delays[0, 4].any()


@test
def odd_channel_address_ignores_bit_0():
    block = model.SrpBlock()
    write_all_delays(block)
    for pair in range(4):
        block.beat(1, 0x07, 2 * pair + 1, 63, 0x00090008)
    assert list(block.delays[3, 63, :8]) == [8, 9] * 4


@test
def unwritten_delays_refused():
    block = model.SrpBlock()
    try:
        send_window(block, 1)
    except ValueError:
        return
    raise AssertionError("steering with unknown delays did not fail")


# Sequence errors

@test
def in_order_window_reports():
    block = model.SrpBlock()
    write_all_delays(block)
    send_window(block, 0x42)
    assert [kind for kind, _, _ in block.reports] == [model.KIND_WINDOW]
    expect_fields(model.unpack_window(block.reports[0][1]), tag=0x42, peak=0, flag=1,
                  power=(64 * (32 * 127 * 127) ** 2 + 2**14) >> 15)


@test
def out_of_order_sample():
    block = model.SrpBlock()
    write_all_delays(block)
    send_window(block, 3, stop=100)
    block.beat(0, 3, 1, 40, 0)
    send_window(block, 3, start=101)
    (kind, value, mask), = block.reports
    assert kind == model.KIND_ERROR and mask == model.FULL_MASK
    expect_fields(model.unpack_error(value), tag=3, cause=1, channel=1, bin=40, window=3, lost=0)


@test
def first_sample_starts_next_window():
    block = model.SrpBlock()
    write_all_delays(block)
    send_window(block, 8, stop=2047)
    send_window(block, 9)
    kinds = [kind for kind, _, _ in block.reports]
    assert kinds == [model.KIND_ERROR, model.KIND_WINDOW]
    expect_fields(model.unpack_error(block.reports[0][1]), tag=8, cause=2, channel=0, bin=0,
                  window=9)
    expect_fields(model.unpack_window(block.reports[1][1]), tag=9)


@test
def configuration_inside_window():
    block = model.SrpBlock()
    write_all_delays(block)
    send_window(block, 5, stop=10)
    block.beat(1, 0x01, 3, 4, 0xFFFF0021)
    expect_fields(model.unpack_error(block.reports[0][1]), tag=5, cause=3, channel=3, bin=4,
                  window=1)
    assert block.bin_base == 0x21 and not block.in_window


@test
def waiting_discards_other_samples():
    block = model.SrpBlock()
    write_all_delays(block)
    block.beat(0, 1, 0, 1, 0)
    block.beat(0, 1, 31, 63, 0)
    assert block.reports == [] and not block.in_window


@test
def adjacent_errors_raise_count():
    block = model.SrpBlock()
    write_all_delays(block)
    send_window(block, 1, stop=5)
    block.beat(0, 2, 0, 0, 0)
    block.beat(0, 2, 0, 9, 0)
    send_window(block, 3)
    (_, first, first_mask), (_, window, window_mask) = block.reports
    assert first_mask == model.ERROR_COUNT_MASK and window_mask == model.WINDOW_COUNT_MASK
    expect_fields(model.unpack_window(window), lost=1)


@test
def close_errors_refused():
    block = model.SrpBlock()
    write_all_delays(block)
    send_window(block, 1, stop=5)
    block.beat(0, 2, 0, 7, 0)
    send_window(block, 1, stop=5)
    try:
        block.beat(0, 2, 0, 7, 0, gap=3)
    except ValueError:
        return
    raise AssertionError("an unpredictable lost count was accepted")


# Reset

@test
def reset_restores_configuration():
    block = model.SrpBlock()
    write_all_delays(block, 0x01230456)
    block.beat(1, 0x00, 7, 0, 0x12345678)
    block.beat(1, 0x01, 0, 0, 0x00000010)
    send_window(block, 1, stop=30)
    block.reset(4)
    assert block.bin_base == 0 and not block.in_window
    assert (block.coefficients == model.DEFAULT_COEFFICIENT).all()
    assert block.delay_known.all() and block.delays[3, 63, 1] == 0x0123
    assert block.reports[-1] == (model.KIND_MARKER, 0, 0)


@test
def case_file_round_trip():
    with tempfile.TemporaryDirectory() as folder:
        stim = os.path.join(folder, "round_trip.stim")
        with open(stim, "w") as stream:
            stream.write("// round trip\n1 0 00000 7fff0000\n2 4 1 0\n0 0 0 0\n")
        assert model.read_case(stim) == [(1, 0, 0, 0x7FFF0000), (2, 4, 1, 0), (0, 0, 0, 0)]


@test
def timed_beats():
    setup = [(1, 0, 1 << 19 | (0x04 + speed) << 11 | 2 * pair << 6 | position, 0)
             for speed in range(model.SPEEDS) for position in range(model.POSITIONS)
             for pair in range(model.CHANNELS // 2)]
    window = [(1, 0, 0x05 << 11 | index, 0x7FFF0000) for index in range(model.CHANNELS * model.BINS)]
    bin_base = (1 << 19 | model.REGISTER_BIN_BASE << 11, 0x11)
    plain = setup + window + [(1, 500) + bin_base] + window + [(0, 0, 0, 0)]
    timed = setup + window + [(6, 600) + bin_base, (7, 600, 0, 0)] + window[:-1] \
        + [(6, 70000) + window[-1][2:], (7, 70000, 0, 0), (0, 0, 0, 0)]
    plain_block, timed_block = model.run_stimulus(plain), model.run_stimulus(timed)
    assert plain_block.reports == timed_block.reports
    assert timed_block.bin_base == 0x11
    first_last = len(setup) + len(window)
    assert timed_block.last_sample_clock == first_last + 70000


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
