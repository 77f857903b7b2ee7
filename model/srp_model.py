#!/usr/bin/env python3
"""Bit-exact transaction-level model of the Mackenzie-SRP block."""

import math
import sys

import numpy as np

CHANNELS = 32
BINS = 64
SPEEDS = 4
POSITIONS = 64
CANDIDATES = SPEEDS * POSITIONS

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
DEFAULT_COEFFICIENT = (32767, 0)
POWER_MAX = 2**32 - 1
LOST_MAX = 15

REGISTER_COEFFICIENT = 0x00
REGISTER_BIN_BASE = 0x01
REGISTER_DELAY = 0x04

CAUSE_ORDER = 1
CAUSE_TAG = 2
CAUSE_CONFIG = 3

KIND_WINDOW = 1
KIND_ERROR = 2
KIND_BIST = 3
KIND_MARKER = 9

FULL_MASK = 2**64 - 1
WINDOW_COUNT_MASK = FULL_MASK & ~(0xF << 32)
ERROR_COUNT_MASK = FULL_MASK & ~0xF

BIST_MACROS = (
    "conditioner bank 0 even", "conditioner bank 0 odd",
    "conditioner bank 1 even", "conditioner bank 1 odd",
    "delay table speed 0", "delay table speed 1",
    "delay table speed 2", "delay table speed 3",
    "power map",
)

# An error report sitting in the error register is sent within a few cycles
# while out_ready is high. We only predict the lost-error count when the
# errors are this far apart or on adjacent beats.
ERROR_SPACING = 200


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# Phasor table

QUARTER_SINE = tuple(round_half_away(127 * math.sin(2 * math.pi * (j + 0.5) / 1024))
                     for j in range(256))


def table_sine(n):
    quadrant, j = (n >> 8) & 3, n & 0xFF
    if quadrant == 0:
        return QUARTER_SINE[j]
    if quadrant == 1:
        return QUARTER_SINE[255 - j]
    if quadrant == 2:
        return -QUARTER_SINE[j]
    return -QUARTER_SINE[255 - j]


SIN_TABLE = np.array([table_sine(n) for n in range(1024)], dtype=np.int64)
COS_TABLE = np.array([table_sine((n + 256) % 1024) for n in range(1024)], dtype=np.int64)


# Conditioning

def cordic_phase(p_i, p_q):
    """Vectoring CORDIC on int64 arrays, returns the 16-bit phase."""
    p_i = np.asarray(p_i, dtype=np.int64)
    p_q = np.asarray(p_q, dtype=np.int64)
    negative = p_i < 0
    u = np.where(negative, -p_i, p_i)
    v = np.where(negative, -p_q, p_q)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for i, angle in enumerate(CORDIC_ANGLES):
        up = v >= 0
        u, v, z = (np.where(up, u + (v >> i), u - (v >> i)),
                   np.where(up, v - (u >> i), v + (u >> i)),
                   np.where(up, z + angle, z - angle))
    return z & 0xFFFF


def condition(x_i, x_q, k_i, k_q):
    """Phase-correct samples and replace them by 8-bit unit phasors."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    k_i = np.asarray(k_i, dtype=np.int64)
    k_q = np.asarray(k_q, dtype=np.int64)
    p_i = x_i * k_i - x_q * k_q
    p_q = x_i * k_q + x_q * k_i
    n = cordic_phase(p_i, p_q) >> 6
    zero = (p_i == 0) & (p_q == 0)
    return np.where(zero, 0, COS_TABLE[n]), np.where(zero, 0, SIN_TABLE[n])


# Steering and power

def steer(x_i, x_q, delays, bin_base):
    """Power of every candidate, x is (channel, bin), delays (candidate, channel)."""
    bins = (bin_base + np.arange(BINS, dtype=np.int64)) & 0xFFFF
    n = ((delays[:, :, None] * bins[None, None, :]) & 0xFFFF) >> 6
    w_i = COS_TABLE[n]
    w_q = SIN_TABLE[n]
    beam_i = (x_i * w_i - x_q * w_q).sum(axis=1)
    beam_q = (x_i * w_q + x_q * w_i).sum(axis=1)
    return (beam_i * beam_i + beam_q * beam_q).sum(axis=1)


def report_power(power):
    return np.minimum(POWER_MAX, (power + 2**14) >> 15)


# Peak and refinement

def refine(powers, peak):
    """Offset in 1/256 grid step and the forced-zero flag for a given peak."""
    position = peak % POSITIONS
    if position in (0, POSITIONS - 1):
        return 0, 1
    a = int(powers[peak]) - int(powers[peak - 1])
    b = int(powers[peak]) - int(powers[peak + 1])
    if a + b == 0:
        return 0, 1
    numerator = 128 * (a - b)
    offset = abs(numerator) // (a + b)
    return (offset if numerator >= 0 else -offset), 0


def find_peak(powers):
    """Largest power, the lowest index winning a tie."""
    peak = int(np.argmax(powers))
    offset, flag = refine(powers, peak)
    return peak, offset, flag


# Report packing

def pack_window(tag, peak, offset, flag, lost, power):
    return ((1 << 62) | (tag & 0xFF) << 54 | (peak & 0xFF) << 46 | (offset & 0x1FF) << 37
            | (flag & 1) << 36 | (lost & 0xF) << 32 | (int(power) & 0xFFFFFFFF))


def pack_error(tag, cause, channel, bin_index, window, lost):
    return ((2 << 62) | (tag & 0xFF) << 54 | (cause & 3) << 52 | (channel & 0x1F) << 47
            | (bin_index & 0x3F) << 41 | (window & 0xFF) << 33 | (lost & 0xF))


def pack_bist(failures):
    return (3 << 62) | (failures & 0x1FF)


def unpack_window(value):
    offset = (value >> 37) & 0x1FF
    return {
        "kind": value >> 62,
        "tag": (value >> 54) & 0xFF,
        "peak": (value >> 46) & 0xFF,
        "offset": offset - 512 if offset & 0x100 else offset,
        "flag": (value >> 36) & 1,
        "lost": (value >> 32) & 0xF,
        "power": value & 0xFFFFFFFF,
    }


def unpack_error(value):
    return {
        "kind": value >> 62,
        "tag": (value >> 54) & 0xFF,
        "cause": (value >> 52) & 3,
        "channel": (value >> 47) & 0x1F,
        "bin": (value >> 41) & 0x3F,
        "window": (value >> 33) & 0xFF,
        "lost": value & 0xF,
    }


class SrpBlock:
    """Block state, driven one beat or reset at a time."""

    def __init__(self):
        self.delays = np.zeros((SPEEDS, POSITIONS, CHANNELS), dtype=np.int64)
        self.delay_known = np.zeros((SPEEDS, POSITIONS, CHANNELS), dtype=bool)
        self.reports = []
        self.windows = []
        self.clock = 0
        self.last_sample_clock = 0
        self.output_holds = []
        self._clear_control()

    def _clear_control(self):
        self.coefficients = np.tile(np.array(DEFAULT_COEFFICIENT, dtype=np.int64), (CHANNELS, 1))
        self.bin_base = 0
        self.staged_row = None
        self.staged_words = {}
        self.in_window = False
        self.tag = 0
        self.expected = 0
        self.samples = np.zeros((2, CHANNELS, BINS), dtype=np.int64)
        self.lost = 0
        self.mask_next_count = False
        self.last_error_clock = None
        self.waiting_error = None

    # Stimulus events

    def reset(self, cycles=4, at_once=True):
        self.clock += cycles + (0 if at_once else 64) + 9
        self._clear_control()
        self.reports.append((KIND_MARKER, 0, 0))

    def idle(self, cycles):
        self.clock += cycles

    def hold_output(self, cycles):
        self.output_holds.append((self.clock, cycles))

    def bist(self, failing_macro=None):
        self.delay_known[:] = False
        failures = 0 if failing_macro is None else 1 << BIST_MACROS.index(failing_macro)
        self.reports.append((KIND_BIST, pack_bist(failures), FULL_MASK))

    def beat(self, config, window, channel, bin_index, data, gap=0):
        self.clock += gap + 1
        position = channel * BINS + bin_index

        if self.in_window:
            if config:
                self._abandon(CAUSE_CONFIG, channel, bin_index, window)
            elif window != self.tag:
                self._abandon(CAUSE_TAG, channel, bin_index, window)
            elif position != self.expected:
                self._abandon(CAUSE_ORDER, channel, bin_index, window)
            else:
                self._take(channel, bin_index, data)
                return

        if config:
            self._configure(window, channel, bin_index, data)
        elif position == 0:
            self.in_window = True
            self.tag = window
            self.expected = 0
            self._take(channel, bin_index, data)

    # Sequence

    def _take(self, channel, bin_index, data):
        self.samples[0, channel, bin_index] = signed16(data >> 16)
        self.samples[1, channel, bin_index] = signed16(data)
        self.expected += 1
        if self.expected == CHANNELS * BINS:
            self.in_window = False
            self.last_sample_clock = self.clock
            self._finish_window()

    def _abandon(self, cause, channel, bin_index, window):
        self.in_window = False
        if self.last_error_clock == self.clock - 1:
            # We take an error on the beat right after another one as lost.
            # That only holds if the first report cannot leave yet, so the
            # stimulus must keep out_ready low with a window report waiting.
            # Which report then carries the count is not fixed, so the count
            # fields of both candidates are left unchecked.
            self.lost = min(LOST_MAX, self.lost + 1)
            kind, value, mask = self.reports[self.waiting_error]
            self.reports[self.waiting_error] = (kind, value, mask & ERROR_COUNT_MASK)
            self.mask_next_count = True
        else:
            self._check_error_spacing()
            value = pack_error(self.tag, cause, channel, bin_index, window, self.lost)
            mask = ERROR_COUNT_MASK if self.mask_next_count else FULL_MASK
            self.lost = 0
            self.mask_next_count = False
            self.waiting_error = len(self.reports)
            self.reports.append((KIND_ERROR, value, mask))
        self.last_error_clock = self.clock

    def _check_error_spacing(self):
        previous = self.last_error_clock
        if previous is None:
            return
        if self.clock - previous < ERROR_SPACING:
            raise ValueError(f"error at cycle {self.clock} too close to the one at {previous}")

        # out_ready low keeps the earlier error report waiting
        for start, cycles in self.output_holds:
            if (start - ERROR_SPACING < previous < start + cycles
                    and self.clock - start < cycles + ERROR_SPACING):
                raise ValueError(f"error at cycle {self.clock} while an earlier one may wait")

    # Configuration

    def _configure(self, register, channel, bin_index, data):
        if register == REGISTER_COEFFICIENT:
            self.coefficients[channel] = (signed16(data >> 16), signed16(data))
        elif register == REGISTER_BIN_BASE:
            self.bin_base = data & 0xFFFF
        elif REGISTER_DELAY <= register <= REGISTER_DELAY + 3:
            self._stage_delay(register & 3, bin_index, channel >> 1, data)

    def _stage_delay(self, speed, position, pair, data):
        row = (speed, position, pair >> 2)
        if row != self.staged_row:
            self.staged_row = row
            self.staged_words = {}
        self.staged_words[pair & 3] = data
        if len(self.staged_words) < 4:
            return

        for word, value in self.staged_words.items():
            channel = 8 * row[2] + 2 * word
            self.delays[speed, position, channel] = value & 0xFFFF
            self.delays[speed, position, channel + 1] = (value >> 16) & 0xFFFF
            self.delay_known[speed, position, channel:channel + 2] = True
        self.staged_row = None
        self.staged_words = {}

    # Steering and report

    def powers(self):
        if not self.delay_known.all():
            raise ValueError("steering with delay table entries that were never written")
        x_i, x_q = condition(self.samples[0], self.samples[1],
                             self.coefficients[:, 0:1], self.coefficients[:, 1:2])
        power = steer(x_i, x_q, self.delays.reshape(CANDIDATES, CHANNELS), self.bin_base)
        return report_power(power)

    def _finish_window(self):
        powers = self.powers()
        peak, offset, flag = find_peak(powers)
        value = pack_window(self.tag, peak, offset, flag, self.lost, powers[peak])
        mask = WINDOW_COUNT_MASK if self.mask_next_count else FULL_MASK
        self.lost = 0
        self.mask_next_count = False
        self.reports.append((KIND_WINDOW, value, mask))
        self.windows.append({"tag": self.tag, "peak": peak, "offset": offset,
                             "flag": flag, "powers": powers})


# Case files

def read_case(path):
    numbers = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//", 1)[0]
            numbers.extend(int(token, 16) for token in line.split())
    if len(numbers) % 4:
        raise ValueError(f"{path}: {len(numbers)} numbers, not a multiple of four")
    return [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]


def run_stimulus(commands, block=None):
    block = block or SrpBlock()
    for op, arg, address, data in commands:
        if op == 0:
            break
        if op in (1, 6):
            # a beat offered arg cycles after the last sample of the latest window
            gap = arg if op == 1 else max(0, block.last_sample_clock + arg - block.clock - 1)
            block.beat((address >> 19) & 1, (address >> 11) & 0xFF, (address >> 6) & 0x1F,
                       address & 0x3F, data & 0xFFFFFFFF, gap=gap)
        elif op == 2:
            if arg < 4 or address not in (0, 1):
                raise ValueError(f"bad reset command {arg:x} {address:x}")
            block.reset(arg, at_once=address == 1)
        elif op == 3:
            block.hold_output(arg)
        elif op == 4:
            block.idle(arg)
        elif op not in (5, 7):
            raise ValueError(f"unknown command {op:x}")
    return block


def format_report(kind, value, mask):
    return f"{kind:x} {value:016x} {mask:016x} 0"


def main(argv):
    if len(argv) != 2:
        print(f"usage: {argv[0]} CASE.stim", file=sys.stderr)
        return 2
    block = run_stimulus(read_case(argv[1]))
    for report in block.reports:
        print(format_report(*report))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
