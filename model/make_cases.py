#!/usr/bin/env python3
import argparse
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rxfe_model import (APB_END, APB_READ, APB_READ_ERROR, APB_WRITE, APB_WRITE_ERROR, BLOCK_WORDS, UNITY, Slice,
                        divide_toward_zero, pack_samples, package_taps, preset_to_taps, taps_to_preset, to_signed)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TAPS = package_taps()
CENTRE = (TAPS - 1) // 2
SIDE = [k for k in range(TAPS) if k != CENTRE]

# TOP REGISTERS
ID = 0x000
TOP_CTRL = 0x004
TOP_STATUS = 0x008
EMA_SHIFT = 0x00C
GS_SCALE = 0x010
POWER_FLOOR = 0x014
HIST_PTR = 0x018
COEF = 0x140
EST_EN = 1
HIST_EN = 2


def stat_avg(i):
    return 0x100 + 4 * i


def stat_sum(i):
    return 0x120 + 4 * i


def history(pol, record, high=False):
    return 0x1000 + 0x800 * pol + 8 * record + (4 if high else 0)


# PARTITION REGISTERS
CTRL = 0x000
STATUS = 0x004
DC_SHIFT = 0x008
AGC_TARGET = 0x00C
AGC_SHIFT = 0x010
AGC_GAIN = 0x014
AGC_GAIN_NOW = 0x018
MU_SHIFT = 0x01C
PRESET_LOAD = 0x020
LMS_LEVEL = 0x024
LMS_MEAN = 0x028
DC_MEAN = 0x02C
PASS_COUNT = 0x030
ADAPT_EN = 1
DC_EN = 2
AGC_EN = 4
HOLD = 8
FREEZE = 16
HELD = 2


def lane(t, offset):
    return 0x4000 + 0x1000 * t + offset


def tap(k):
    return 0x040 + 4 * k


def target(k):
    return 0x080 + 4 * k


def tap_sum(k):
    return 0x0C0 + 4 * k


def preset_word(a):
    return 0x400 + 4 * a


def snapshot(buffer, a):
    return 0x800 + 0x400 * buffer + 4 * a


# RECORDER

class Case:
    """Drives the model and records the stimulus, the APB groups and the expected output."""

    def __init__(self, name, mean_subtraction=True, watch=()):
        self.name = name
        self.model = Slice(TAPS, mean_subtraction)
        self.stim = []
        self.apb = []
        self.expected = []
        self.groups = 0
        self.pause_pending = False
        self.watch = {address: [] for address in watch}
        self.sample_watch()

    def sample_watch(self):
        for address, values in self.watch.items():
            value = self.model.peek(address)
            if value not in values:
                values.append(value)

    def cycle(self, data=0, valid=False, block_start=False, reset=False):
        line = data | int(valid) << 128 | int(block_start) << 129 | int(reset) << 130
        if self.pause_pending:
            line |= 1 << 131
            self.pause_pending = False
        self.stim.append(line)
        word = self.model.cycle(data, valid, block_start, reset)
        if word is not None:
            self.expected.append(word)
        if self.watch:
            self.sample_watch()
        return word

    def idle(self, count, rng=None):
        """Idle cycles, with random data and block-start bits when rng is given."""
        for _ in range(count):
            if rng is None:
                self.cycle()
            else:
                self.cycle(int.from_bytes(rng.bytes(16), "little"), block_start=bool(rng.randint(2)))

    def word(self, lanes, block_start=False):
        data = 0
        for t, samples in enumerate(lanes):
            data |= pack_samples([int(v) for v in samples], 8) << (32 * t)
        return self.cycle(data, True, block_start)

    def write(self, address, value, error=False):
        got = self.model.apb_write(address, value)
        assert got == error, f"{self.name}: write {address:#06x} PSLVERR {got}, meant {error}"
        self.apb.append((APB_WRITE_ERROR if error else APB_WRITE) << 48 | address << 32 | (value & 0xFFFFFFFF))
        self.sample_watch()

    def read(self, address, error=False):
        value, got = self.model.apb_read(address)
        assert got == error, f"{self.name}: read {address:#06x} PSLVERR {got}, meant {error}"
        if error:
            self.apb.append(APB_READ_ERROR << 48 | address << 32)
        else:
            self.apb.append(APB_READ << 48 | address << 32 | value)
        return value

    def read_signed(self, address, bits=32):
        return to_signed(self.read(address), bits)

    def end_group(self):
        self.apb.append(APB_END << 48)
        self.groups += 1

    def pause(self):
        assert not self.pause_pending, f"{self.name}: two pauses before one cycle"
        self.end_group()
        self.model.pause()
        self.pause_pending = True

    def finish(self):
        """Closes the last group; a pause with no cycle after it runs after the stream."""
        self.end_group()
        self.pause_pending = False

    def files(self):
        lengths = [len(self.stim), len(self.apb), len(self.expected), self.groups]
        content = {
            ".stim": "".join(f"{v:033x}\n" for v in self.stim),
            ".apb": "".join(f"{v:013x}\n" for v in self.apb),
            ".exp": "".join(f"{v:040x}\n" for v in self.expected),
        }
        if self.watch:
            vals = [address << 32 | value for address, values in self.watch.items() for value in values]
            content[".vals"] = "".join(f"{v:013x}\n" for v in vals)
            lengths.append(len(vals))
        content[".len"] = "".join(f"{v:08x}\n" for v in lengths)
        return content


# STIMULUS

def quantize(values):
    return np.clip(np.round(values), -128, 127).astype(int)


def block_flags(lengths):
    flags = []
    for length in lengths:
        flags.extend([True] + [False] * (length - 1))
    return flags


def run_stream(case, samples, lengths, pauses=None, bubble_rate=0.0, rng=None):
    """Sends samples[lane][4 j + s] as words with block starts from the block lengths.

    pauses maps a word index to a function that runs an APB group before that word.
    """
    pauses = pauses or {}
    flags = block_flags(lengths)
    assert samples.shape[1] >= 4 * len(flags)
    for j, block_start in enumerate(flags):
        if j in pauses:
            case.pause()
            pauses[j](case)
        while bubble_rate and rng.random_sample() < bubble_rate:
            case.idle(1, rng)
        case.word([samples[t][4 * j:4 * j + 4] for t in range(4)], block_start)
    return len(flags)


def pam2_lanes(rng, words, channel, amplitude, noise, offset=0.0):
    """Two-level symbols through the channel {delay: weight}, amplitude per sample."""
    count = 4 * words
    span = max(channel) - min(channel)
    lanes = []
    for _ in range(4):
        symbols = rng.choice([-1.0, 1.0], size=count + span)
        signal = np.zeros(count)
        for delay, weight in channel.items():
            start = max(channel) - delay
            signal += weight * symbols[start:start + count]
        lanes.append(quantize(signal * amplitude + rng.normal(0.0, noise, count) + offset))
    return np.array(lanes)


def gaussian_lanes(rng, words, sigma, response=None, mixing=0.0, offsets=(0, 0, 0, 0)):
    """Filtered Gaussian samples, with a share of I mixed into Q of each polarization."""
    count = 4 * words
    lanes = []
    for t in range(4):
        white = rng.normal(0.0, 1.0, count + 64)
        shaped = np.convolve(white, response)[32:32 + count] if response is not None else white[:count]
        lanes.append(shaped / np.std(shaped))
    for i_lane, q_lane in ((0, 1), (2, 3)):
        lanes[q_lane] = (lanes[q_lane] + mixing * lanes[i_lane]) / np.sqrt(1 + mixing * mixing)
    return np.array([quantize(sigma * lanes[t] + offsets[t]) for t in range(4)])


def zero_forcing(channel):
    """Side taps that zero the combined response next to the main cursor, centre at 1.0."""
    rows = []
    right = []
    for j in range(TAPS):
        if j == CENTRE:
            continue
        rows.append([channel.get(j - k, 0.0) for k in SIDE])
        right.append(-channel.get(j - CENTRE, 0.0))
    solution = np.zeros(TAPS)
    solution[CENTRE] = 1.0
    solution[SIDE] = np.linalg.solve(np.array(rows), np.array(right))
    return solution


def fractional_delay_taps(delay):
    """Windowed-sinc taps that realign a tributary sampled late by delay samples."""
    k = np.arange(TAPS)
    taps = np.sinc(k - CENTRE + delay) * np.hamming(TAPS + 2)[1:-1]
    return taps / taps.sum()


def taps_to_fixed(taps):
    return [int(v) for v in np.clip(np.round(np.asarray(taps) * UNITY), -32768, 32767)]


def read_taps(case, t):
    return [case.read_signed(lane(t, tap(k))) for k in range(TAPS)]


def model_taps(model, t):
    return list(model.partitions[t].working)


def write_preset(case, t, index, values):
    for m, word in enumerate(taps_to_preset(values, TAPS)):
        case.write(lane(t, preset_word(4 * index + m)), word)


def control_all(case, value):
    for t in range(4):
        case.write(lane(t, CTRL), value)


# CASES

def case_workload(case):
    rng = np.random.RandomState(101)
    words = 64 * BLOCK_WORDS + 1

    # Taps with many set bits keep the multiplier partial products busy.
    preset = [0x06DB, -0x0B6D, 0x1249, 0x36DB, 0x1249, -0x0B6D, 0x06DB]
    preset = preset[(7 - TAPS) // 2:(7 - TAPS) // 2 + TAPS] if TAPS <= 7 else [0x0249] + preset + [0x0249]
    for t in range(4):
        write_preset(case, t, 0, preset if t % 2 == 0 else preset[::-1])
        case.write(lane(t, PRESET_LOAD), 0)
    case.write(TOP_CTRL, EST_EN | HIST_EN)
    control_all(case, ADAPT_EN | DC_EN | AGC_EN)

    # Each sample flips every bit on every word. A sign mask, redrawn every 16 words,
    # inverts part of Q to leave I and Q only partly correlated.
    patterns = ([127, -128, 127, -128], [127, 127, -128, -128], [-128, 127, -128, 127], [-128, -128, 127, 127])
    mask_words = (words + 15) // 16
    samples = np.zeros((4, 4 * words), dtype=int)
    for pol in range(2):
        i_lane, q_lane = 2 * pol, 2 * pol + 1
        base_i = np.array(patterns[i_lane])
        base_q = np.array(patterns[q_lane])
        mask = np.repeat(rng.random_sample((mask_words, 4)) < 0.3, 16, axis=0)[:words]
        for j in range(words):
            i_word = base_i if j % 2 == 0 else -1 - base_i
            q_word = base_q if j % 2 == 0 else -1 - base_q
            samples[i_lane, 4 * j:4 * j + 4] = i_word
            samples[q_lane, 4 * j:4 * j + 4] = np.where(mask[j], -1 - q_word, q_word)
    run_stream(case, samples, [BLOCK_WORDS] * 64 + [1])

    case.pause()
    case.read(TOP_STATUS)
    case.read(HIST_PTR)
    for i in range(6):
        coefficient = case.read_signed(COEF + 4 * i)
        if i % 3 == 2:
            assert coefficient != 0, "workload: h stayed 0"
    for t in range(4):
        case.read(lane(t, PASS_COUNT))
        case.read(lane(t, AGC_GAIN_NOW))
        read_taps(case, t)

    flips = sum(np.sum(samples[t, 4:] == -1 - samples[t, :-4]) for t in range(4))
    return {"samples inverted from the previous word": f"{100 * flips / (4 * (samples.shape[1] - 4)):.1f} %"}


# Every DC_SHIFT value runs once, four segments on four lanes.
BASIC_DC_SHIFTS = [[(4 * segment + 5 * t) % 16 for t in range(4)] for segment in range(4)]


def case_basic(case):
    rng = np.random.RandomState(202)
    words = 40 * BLOCK_WORDS + 1
    response = np.array([0.2, 1.0, 0.45, 0.1])
    samples = gaussian_lanes(rng, words, 26.0, response, mixing=0.4, offsets=(6, -4, 3, -9))

    presets = {
        2: taps_to_fixed(fractional_delay_taps(0.25)),
        5: taps_to_fixed(fractional_delay_taps(-0.2)),
    }
    for t in range(4):
        for index, values in presets.items():
            write_preset(case, t, index, values)
    case.write(lane(1, PRESET_LOAD), 2)
    case.write(lane(3, PRESET_LOAD), 5)
    for t in range(4):
        case.write(lane(t, CTRL), DC_EN | AGC_EN | (ADAPT_EN if t in (0, 2) else 0))
        case.write(lane(t, DC_SHIFT), BASIC_DC_SHIFTS[0][t])
        case.write(lane(t, AGC_TARGET), 300)
        case.write(lane(t, MU_SHIFT), 9)
    case.write(TOP_CTRL, EST_EN)
    case.write(EMA_SHIFT, 2)
    case.write(GS_SCALE, 200)

    def look(case):
        case.read(TOP_STATUS)
        for i in range(7):
            case.read(stat_avg(i))
            case.read(stat_sum(i))
        for i in range(6):
            case.read(COEF + 4 * i)
        for t in range(4):
            case.read(lane(t, STATUS))
            case.read(lane(t, AGC_GAIN_NOW))
            case.read(lane(t, DC_MEAN))
            case.read(lane(t, LMS_LEVEL))
            case.read(lane(t, LMS_MEAN))
            case.read(lane(t, PASS_COUNT))
            read_taps(case, t)

    def shifts(segment):
        def change(case):
            look(case)
            for t in range(4):
                case.write(lane(t, DC_SHIFT), BASIC_DC_SHIFTS[segment][t])
        return change

    def switch(case):
        shifts(1)(case)
        case.write(lane(3, AGC_GAIN), 21000)
        case.write(lane(3, CTRL), DC_EN)
        case.write(lane(1, PRESET_LOAD), 5)
        case.write(lane(0, tap(CENTRE + 1)), -1200)
        case.read(lane(0, tap(CENTRE + 1)))
        case.read(lane(3, AGC_GAIN))

    pauses = {
        10 * BLOCK_WORDS + 77: switch,
        25 * BLOCK_WORDS: shifts(2),
        33 * BLOCK_WORDS + 200: shifts(3),
    }
    run_stream(case, samples, [BLOCK_WORDS] * 40 + [1], pauses, bubble_rate=0.2, rng=rng)
    case.pause()
    look(case)
    return {}


LMS_CHANNEL = {-1: 0.15, 0: 1.0, 1: 0.25}
LMS_AMPLITUDE = 60.0
LMS_NOISE = 1.0
LMS_MU_SHIFT = 6
LMS_TOLERANCE = 0.02


def tap_error(values, reference):
    return max(abs(values[k] / UNITY - reference[k]) for k in SIDE)


def case_lms_level(case):
    rng = np.random.RandomState(303)
    blocks = 78
    words = blocks * BLOCK_WORDS + 1
    amplitude = np.full(4 * words, LMS_AMPLITUDE)
    amplitude[4 * (26 * BLOCK_WORDS + 128):] *= 10 ** (-3 / 20)
    amplitude[4 * (52 * BLOCK_WORDS + 128):] *= 10 ** (-6 / 20)
    samples = pam2_lanes(rng, words, LMS_CHANNEL, amplitude, LMS_NOISE)
    reference = zero_forcing(LMS_CHANNEL)

    control_all(case, ADAPT_EN | DC_EN | AGC_EN)
    for t in range(4):
        case.write(lane(t, MU_SHIFT), LMS_MU_SHIFT)

    errors = []

    def look(case):
        for t in range(4):
            case.read(lane(t, LMS_LEVEL))
            case.read(lane(t, PASS_COUNT))
            errors.append(tap_error(read_taps(case, t), reference))

    pauses = {b * BLOCK_WORDS + 60: look for b in (24, 50, 76)}
    run_stream(case, samples, [BLOCK_WORDS] * blocks + [1], pauses)
    case.pause()
    look(case)
    final_taps = model_taps(case.model, 0)
    levels = rounding_passes(case)

    worst = max(errors)
    final = max(errors[-4:])
    assert worst < LMS_TOLERANCE, f"lms_level: side taps {worst:.4f} from zero forcing"
    return {
        "zero-forcing side taps": " ".join(f"{reference[k]:+.4f}" for k in SIDE),
        "lane 0 final side taps": " ".join(f"{final_taps[k] / UNITY:+.4f}" for k in SIDE),
        "largest side-tap error at the end": f"{final:.4f}",
        "largest side-tap error at any read (blocks 24 to 78)": f"{worst:.4f}",
        "tolerance": LMS_TOLERANCE,
        "LMS_LEVEL after the rounding passes": " ".join(str(level) for level in levels),
    }


# A block of 1 after a block of 0 gives y = 4 * centre tap in every word of its pass.
# A centre tap of 16383 puts y 4 below a multiple of 2^14 and 16384 puts it on one,
# so a product sum one LSB high in the first or low in the second moves every ys.
ROUNDING_BLOCKS = (0, 1, 0, 1)
ROUNDING_CENTRES = (UNITY - 1, UNITY)
ROUNDING_LEVELS = (3, 4)


def rounding_passes(case):
    """Frozen passes over blocks of constant samples, with LMS_LEVEL and SUM read after them."""
    def set_centre(case, value):
        for t in range(4):
            for k in range(TAPS):
                case.write(lane(t, tap(k)), value if k == CENTRE else 0)

    levels = []

    def look(case):
        for t in range(4):
            levels.append(case.read(lane(t, LMS_LEVEL)))
            case.read(lane(t, LMS_MEAN))
            for k in range(TAPS):
                case.read(lane(t, tap_sum(k)))

    def after_first(case):
        look(case)
        set_centre(case, ROUNDING_CENTRES[1])

    control_all(case, ADAPT_EN | FREEZE)
    set_centre(case, ROUNDING_CENTRES[0])
    lengths = [BLOCK_WORDS] * len(ROUNDING_BLOCKS) + [1]
    samples = np.repeat(np.array(ROUNDING_BLOCKS + (0,)), 4 * np.array(lengths))
    pauses = {2 * BLOCK_WORDS + 10: after_first, 3 * BLOCK_WORDS + 10: look}
    run_stream(case, np.tile(samples, (4, 1)), lengths, pauses)
    case.pause()
    look(case)

    first, last = levels[:4], levels[-4:]
    assert first == [ROUNDING_LEVELS[0]] * 4 and last == [ROUNDING_LEVELS[1]] * 4, f"lms_level: rounding passes {levels}"
    return first + last


DC_OFFSET = 10.0
DC_AMPLITUDE = 40.0
DC_SUM_LIMIT = 0.01 * len(SIDE)
DC_DRIFT = 0.1


def dc_offset_stream(case):
    rng = np.random.RandomState(404)
    blocks = 50
    words = blocks * BLOCK_WORDS + 1
    samples = pam2_lanes(rng, words, LMS_CHANNEL, DC_AMPLITUDE, LMS_NOISE, DC_OFFSET)
    reference = zero_forcing(LMS_CHANNEL)
    preset = taps_to_fixed(reference)

    for t in range(4):
        write_preset(case, t, 0, preset)
        case.write(lane(t, PRESET_LOAD), 0)
        case.write(lane(t, MU_SHIFT), LMS_MU_SHIFT)
    control_all(case, ADAPT_EN | DC_EN | AGC_EN)

    errors = []
    sums = []

    def look(case):
        for t in range(4):
            case.read(lane(t, LMS_MEAN))
            case.read(lane(t, DC_MEAN))
            values = read_taps(case, t)
            errors.append(tap_error(values, reference))
            sums.append(sum(values[k] / UNITY - reference[k] for k in SIDE))

    pauses = {b * BLOCK_WORDS + 100: look for b in (12, 30)}
    run_stream(case, samples, [BLOCK_WORDS] * blocks + [1], pauses)
    case.pause()
    look(case)
    return errors, sums


def case_dc_offset(case):
    errors, sums = dc_offset_stream(case)
    reference = zero_forcing(LMS_CHANNEL)
    worst = max(errors)
    worst_sum = max(abs(s) for s in sums)
    assert worst < LMS_TOLERANCE, f"dc_offset: side taps {worst:.4f} from zero forcing"
    assert worst_sum < DC_SUM_LIMIT, f"dc_offset: side-tap sum {worst_sum:.4f} from zero forcing"

    # The same stream without the mean subtraction moves every side tap the same way.
    drift_case = Case("dc_offset without mean subtraction", mean_subtraction=False)
    _, drift_sums = dc_offset_stream(drift_case)
    assert max(drift_sums[-4:]) < -DC_DRIFT, f"dc_offset: without mean subtraction {drift_sums[-4:]}"
    mean = to_signed(case.model.peek(lane(0, LMS_MEAN)), 32)
    return {
        "LMS_MEAN of lane 0 (quarter LSB)": mean,
        "largest side-tap error with mean subtraction": f"{worst:.4f} (limit {LMS_TOLERANCE})",
        "largest side-tap sum error with mean subtraction": f"{worst_sum:.4f} (limit {DC_SUM_LIMIT})",
        "side-tap sum error at the end without it": " ".join(f"{s:+.4f}" for s in drift_sums[-4:])
        + f" (limit -{DC_DRIFT})",
        "lane 0 side-tap errors without it": " ".join(
            f"{model_taps(drift_case.model, 0)[k] / UNITY - reference[k]:+.4f}" for k in SIDE),
    }


DISPERSED_SKEWS = (0.35, -0.25, 0.3, -0.4)
DISPERSED_CUTOFF = 0.4
DISPERSED_CALIBRATION = 16
# Nine taps leave more freedom in the stop band, where the signal holds the taps only weakly.
DISPERSED_SKEW_LIMIT = 0.04 if TAPS == 9 else 0.02
DISPERSED_TAP_LIMIT = 0.05


def skewed_gaussian_lanes(rng, words, sigma, skews, cutoff, half=24):
    """Band-limited Gaussian samples, lane t sampled skews[t] samples late."""
    count = 4 * words
    offsets = np.arange(-half, half + 1)
    lanes = []
    for skew in skews:
        white = rng.normal(0.0, 1.0, count + 2 * half)
        position = offsets - skew
        pulse = np.sinc(2 * cutoff * position) * (0.5 + 0.5 * np.cos(np.pi * position / (half + 1)))
        shaped = np.convolve(white, pulse, mode="valid")[:count]
        lanes.append(quantize(sigma * shaped / np.std(shaped)))
    return np.array(lanes)


def residual_skew(values, skew, cutoff):
    """Delay left by the taps on a lane sampled skew late, fitted over the signal band."""
    omega = np.linspace(0.02, 2 * np.pi * cutoff * 0.9, 64)
    k = np.arange(TAPS)
    response = np.array([np.sum(np.asarray(values) * np.exp(-1j * w * k)) for w in omega])
    phase = np.unwrap(np.angle(response * np.exp(-1j * omega * skew)))
    return float(-np.sum(omega * phase) / np.sum(omega * omega) - CENTRE)


def dispersed_stream(case, record_targets):
    rng = np.random.RandomState(505)
    blocks = 70
    words = blocks * BLOCK_WORDS + 1
    samples = skewed_gaussian_lanes(rng, words, 30.0, DISPERSED_SKEWS, DISPERSED_CUTOFF)
    presets = [taps_to_fixed(fractional_delay_taps(skew)) for skew in DISPERSED_SKEWS]

    for t in range(4):
        write_preset(case, t, 7, presets[t])
        case.write(lane(t, PRESET_LOAD), 7)
        case.write(lane(t, MU_SHIFT), LMS_MU_SHIFT)
    control_all(case, ADAPT_EN | FREEZE | DC_EN | AGC_EN)

    # Targets are averaged over several frozen passes, because one pass's sums are too noisy.
    totals = [[0] * TAPS for _ in range(4)]
    levels = [0] * 4

    def gather(case):
        for t in range(4):
            levels[t] += case.read(lane(t, LMS_LEVEL))
            for k in range(TAPS):
                totals[t][k] += case.read_signed(lane(t, tap_sum(k)))

    def calibrate(case):
        gather(case)
        for t in range(4):
            for k in range(TAPS):
                value = divide_toward_zero(totals[t][k] * 64, levels[t]) if record_targets else 0
                assert -32768 <= value < 32768, "dispersed: target out of range"
                case.write(lane(t, target(k)), value)
                case.read(lane(t, target(k)))
        control_all(case, ADAPT_EN | DC_EN | AGC_EN)

    skews = []
    deviations = []

    def look(case):
        for t in range(4):
            values = read_taps(case, t)
            skews.append(residual_skew(values, DISPERSED_SKEWS[t], DISPERSED_CUTOFF))
            deviations.append(max(abs(a - b) for a, b in zip(values, presets[t])) / UNITY)

    pauses = {b * BLOCK_WORDS + 100: gather for b in range(1, DISPERSED_CALIBRATION)}
    pauses[DISPERSED_CALIBRATION * BLOCK_WORDS + 100] = calibrate
    pauses[40 * BLOCK_WORDS + 100] = look
    run_stream(case, samples, [BLOCK_WORDS] * blocks + [1], pauses)
    case.pause()
    look(case)
    preset_skews = [residual_skew(p, s, DISPERSED_CUTOFF) for p, s in zip(presets, DISPERSED_SKEWS)]
    return skews, deviations, preset_skews


def case_dispersed(case):
    skews, deviations, preset_skews = dispersed_stream(case, True)
    changes = [abs(s - preset_skews[i % 4]) for i, s in enumerate(skews)]
    worst_skew = max(changes)
    worst_tap = max(deviations)
    assert worst_skew < DISPERSED_SKEW_LIMIT, f"dispersed: residual skew moved {worst_skew:.3f}"
    assert worst_tap < DISPERSED_TAP_LIMIT, f"dispersed: taps {worst_tap:.3f} from the preset"

    plain = Case("dispersed with TARGET at 0")
    plain_skews, _, _ = dispersed_stream(plain, False)
    plain_change = max(abs(s - preset_skews[i % 4]) for i, s in enumerate(plain_skews[-4:]))
    shrink = []
    for t in range(4):
        final = [plain.model.partitions[t].working[k] for k in SIDE]
        preset = taps_to_fixed(fractional_delay_taps(DISPERSED_SKEWS[t]))
        shrink.append(np.linalg.norm(final) / np.linalg.norm([preset[k] for k in SIDE]))
    assert max(shrink) < 0.85, f"dispersed: with TARGET at 0 the side taps kept {max(shrink):.2f}"
    assert plain_change > 2 * worst_skew, f"dispersed: with TARGET at 0 the skew moved only {plain_change:.3f}"
    return {
        "skews (samples)": " ".join(f"{s:+.2f}" for s in DISPERSED_SKEWS),
        "residual skew of the presets": " ".join(f"{s:+.4f}" for s in preset_skews),
        "residual skew at the end": " ".join(f"{s:+.4f}" for s in skews[-4:]),
        "largest change of residual skew after calibration": f"{worst_skew:.4f} (limit {DISPERSED_SKEW_LIMIT})",
        "largest tap change from the preset": f"{worst_tap:.4f} (limit {DISPERSED_TAP_LIMIT})",
        "with TARGET at 0, residual skew at the end": " ".join(f"{s:+.4f}" for s in plain_skews[-4:]),
        "with TARGET at 0, side-tap norm over the preset's": " ".join(f"{s:.2f}" for s in shrink),
    }


TOP_FIELDS = ((TOP_CTRL, 2), (EMA_SHIFT, 4), (GS_SCALE, 10), (POWER_FLOOR, 24))
PARTITION_FIELDS = ((CTRL, 5), (DC_SHIFT, 4), (AGC_TARGET, 12), (AGC_SHIFT, 4), (AGC_GAIN, 16), (MU_SHIFT, 5))

# Both sets hold word 0 and every word one address bit away from it.
PRESET_INDICES = (0, 1, 2, 4, 8)
SNAPSHOT_ADDRESSES = (0, 1, 2, 3, 4, 8, 16, 32, 64, 128, 170, 254, 255)


def random_word(rng):
    return int(rng.randint(0, 1 << 16)) << 16 | int(rng.randint(0, 1 << 16))


def walk_registers(case, rng):
    """Walking ones through every writable field, then the values from before."""
    fields = list(TOP_FIELDS)
    for t in range(4):
        fields += [(lane(t, offset), width) for offset, width in PARTITION_FIELDS]
        fields += [(lane(t, tap(k)), 16) for k in range(TAPS)]
        fields += [(lane(t, target(k)), 16) for k in range(TAPS)]
    before = {address: case.read(address) for address, _ in fields}
    for bit in range(max(width for _, width in fields)):
        walked = [address for address, width in fields if bit < width]
        for address in walked:
            case.write(address, 1 << bit)
        for address in walked:
            case.read(address)

    # Distinct values, written in both orders, show a write that also lands on another field.
    for order in (fields, fields[::-1]):
        for i, (address, _) in enumerate(order):
            case.write(address, random_word(rng) & ~0x1F | i & 0x1F)
        for address, _ in fields:
            case.read(address)

    for address, _ in fields:
        case.write(address, before[address])
    for address, _ in fields:
        assert case.read(address) == before[address]


def walk_presets(case, rng):
    """Random words at addresses one bit apart in every lane, then a load of each of those presets."""
    for t in range(4):
        for index in PRESET_INDICES:
            for m in range(4):
                case.write(lane(t, preset_word(4 * index + m)), random_word(rng))
        for index in PRESET_INDICES:
            for m in range(4):
                case.read(lane(t, preset_word(4 * index + m)))
        for index in PRESET_INDICES[1:] + PRESET_INDICES[:1]:
            case.write(lane(t, PRESET_LOAD), index)
            case.read(lane(t, PRESET_LOAD))
            read_taps(case, t)


def case_memories(case):
    rng = np.random.RandomState(606)
    samples = gaussian_lanes(rng, 7 * BLOCK_WORDS + 1, 25.0)
    words = [[pack_samples([int(v) for v in samples[t][4 * j:4 * j + 4]], 8) for j in range(samples.shape[1] // 4)]
             for t in range(4)]
    preset = [int(v) for v in rng.randint(-3000, 3000, TAPS)]
    preset[CENTRE] = 15000 + int(rng.randint(0, 2000))
    preset_words = taps_to_preset(preset, TAPS)
    preset = preset_to_taps(preset_words, TAPS)

    walk_presets(case, rng)
    walk_registers(case, rng)
    control_all(case, ADAPT_EN | DC_EN)

    def refused(case):
        for t in range(4):
            case.read(lane(t, STATUS))
            for buffer in range(2):
                case.read(lane(t, snapshot(buffer, 5 + buffer)), error=True)
                case.write(lane(t, snapshot(buffer, 9 - buffer)), 0x01020304, error=True)

    def before_hold(case):
        refused(case)
        control_all(case, ADAPT_EN | DC_EN | HOLD)
        case.read(lane(0, CTRL))

    def held(case):
        # Held at the start of block 2, buffer 0 keeps block 1 and buffer 1 block 0.
        for t in range(4):
            for index in PRESET_INDICES:
                for m in range(4):
                    case.write(lane(t, preset_word(4 * index + m)), random_word(rng))
        for t in range(4):
            status = case.read(lane(t, STATUS))
            assert status & HELD, f"memories: lane {t} not held"
            for buffer, block in ((0, 1), (1, 0)):
                for a in SNAPSHOT_ADDRESSES:
                    assert case.read(lane(t, snapshot(buffer, a))) == words[t][block * BLOCK_WORDS + a]
        for t in range(4):
            for buffer in range(2):
                for a in SNAPSHOT_ADDRESSES:
                    case.write(lane(t, snapshot(buffer, a)), random_word(rng))
            for buffer in range(2):
                for a in SNAPSHOT_ADDRESSES:
                    case.read(lane(t, snapshot(buffer, a)))
            for index in PRESET_INDICES:
                for m in range(4):
                    case.read(lane(t, preset_word(4 * index + m)))
        case.write(lane(0, snapshot(0, 17)), 0x12345678)
        case.write(lane(0, snapshot(0, 17)), 0xA5A55A5A)
        assert case.read(lane(0, snapshot(0, 17))) == 0xA5A55A5A
        case.read(lane(0, snapshot(0, 16)))

        for m, word in enumerate(preset_words):
            case.write(lane(0, preset_word(60 + m)), 0xF0000000 | word)
        for m, word in enumerate(preset_words):
            assert case.read(lane(0, preset_word(60 + m))) == word
        case.write(lane(0, PRESET_LOAD), 15)
        case.read(lane(0, PRESET_LOAD))
        assert read_taps(case, 0) == preset

        case.write(history(0, 3), 0x1234, error=True)
        case.read(0x2000)
        case.write(0x3000, 0xFFFFFFFF)
        case.read(lane(1, 0x500))

    def release(case):
        control_all(case, ADAPT_EN | DC_EN)
        refused(case)

    pauses = {BLOCK_WORDS + 10: before_hold, 2 * BLOCK_WORDS + 30: held, 3 * BLOCK_WORDS + 10: release}
    run_stream(case, samples, [BLOCK_WORDS] * 7 + [1], pauses)
    case.pause()
    for t in range(4):
        case.read(lane(t, STATUS))
        case.read(lane(t, PASS_COUNT))
        read_taps(case, t)
    return {"preset 15 taps": " ".join(str(v) for v in preset)}


def case_rst_core(case):
    rng = np.random.RandomState(707)
    before = [BLOCK_WORDS] * 4 + [100]
    after = [BLOCK_WORDS] * 3 + [31]
    total = sum(before) + sum(after) + 12
    samples = pam2_lanes(rng, total, LMS_CHANNEL, LMS_AMPLITUDE, LMS_NOISE)

    def setup(case):
        control_all(case, ADAPT_EN | DC_EN | AGC_EN)
        for t in range(4):
            case.write(lane(t, MU_SHIFT), LMS_MU_SHIFT)
        case.write(TOP_CTRL, EST_EN)

    setup(case)
    run_stream(case, samples, before)
    first = sum(before)

    # Words during reset and at the four edges after it must be ignored.
    for j in range(first, first + 12):
        data = 0
        for t in range(4):
            data |= pack_samples([int(v) for v in samples[t][4 * j:4 * j + 4]], 8) << (32 * t)
        case.cycle(data, True, block_start=(j == first + 3), reset=(j < first + 8))

    def after_reset(case):
        case.read(TOP_CTRL)
        case.read(lane(0, CTRL))
        case.read(lane(0, STATUS))
        case.read(lane(0, PASS_COUNT))
        case.read(lane(0, AGC_GAIN_NOW))
        assert read_taps(case, 0) == [UNITY if k == CENTRE else 0 for k in range(TAPS)]
        setup(case)

    rest = samples[:, 4 * (first + 12):]
    run_stream(case, rest, after, {50: after_reset})
    case.pause()
    for t in range(4):
        case.read(lane(t, PASS_COUNT))
        read_taps(case, t)
    for i in range(6):
        case.read(COEF + 4 * i)
    return {}


def case_rst_apb(case):
    rng = np.random.RandomState(808)
    samples = gaussian_lanes(rng, 3 * BLOCK_WORDS + 1, 20.0, mixing=0.3)
    case.write(GS_SCALE, 300)
    case.read(GS_SCALE)
    case.write(lane(2, AGC_GAIN), 12345)
    case.read(lane(2, AGC_GAIN))

    def middle(case):
        case.write(EMA_SHIFT, 3)
        case.read(EMA_SHIFT)
        case.read(ID)

    run_stream(case, samples, [BLOCK_WORDS] * 3 + [1], {BLOCK_WORDS + 100: middle})
    case.pause()
    for address in (ID, GS_SCALE, EMA_SHIFT, lane(2, AGC_GAIN), lane(2, AGC_GAIN_NOW)):
        case.read(address)
    return {}


def scaled_by_block(samples, lengths, factors):
    scale = np.repeat(np.repeat(factors, lengths), 4)
    return np.array([quantize(samples[t][:scale.size] * scale) for t in range(4)])


FRAMING_LENGTHS = [256, 256, 255, 256, 256, 257, 256, 256, 255, 256, 256]

# Blocks after the framing run, with the capture state every lane must show
# (HELD, CUR_BUF, FULL0, FULL1) and the HOLD change made 10 words into the block.
# Buffer 1 takes a short block before the first hold, buffer 0 a long one before
# the third, and the last hold is set and cleared within one block.
HOLD_STEPS = [
    (256, (0, 0, 0, 1), None),
    (255, (0, 1, 1, 0), None),
    (256, (0, 0, 0, 0), "hold"),
    (256, (1, 0, 1, 0), "release"),
    (256, (0, 1, 0, 0), "hold"),
    (256, (1, 1, 0, 1), "release"),
    (257, (0, 0, 0, 0), None),
    (256, (0, 1, 0, 0), "hold"),
    (256, (1, 1, 0, 1), "release"),
    (256, (0, 0, 0, 0), None),
    (256, (0, 1, 1, 0), "hold"),
    (256, (1, 1, 1, 1), "release"),
    (256, (0, 0, 0, 0), None),
    (256, (0, 1, 1, 0), "hold and release"),
    (256, (0, 0, 0, 1), None),
    (20, (0, 1, 1, 0), None),
]


def capture_state(status):
    return (status >> 1 & 1, status >> 2 & 1, status >> 3 & 1, status >> 4 & 1)


def case_framing(case):
    rng = np.random.RandomState(909)
    lengths = FRAMING_LENGTHS + [length for length, _, _ in HOLD_STEPS]
    unit = gaussian_lanes(rng, sum(lengths), 100.0, mixing=0.5) / 100.0
    samples = scaled_by_block(unit, lengths, rng.uniform(12.0, 40.0, len(lengths)))
    running = ADAPT_EN | DC_EN | AGC_EN

    case.write(TOP_CTRL, EST_EN | HIST_EN)
    case.write(EMA_SHIFT, 1)
    control_all(case, running)
    for t in range(4):
        assert case.read(lane(t, STATUS)) == 0

    def lane_status(case):
        states = []
        for t in range(4):
            status = case.read(lane(t, STATUS))
            states.append(capture_state(status))
            if status & 1:
                case.write(lane(t, STATUS), 1)
                case.read(lane(t, STATUS))
        return states

    def look(case):
        if case.read(TOP_STATUS) & 1:
            case.write(TOP_STATUS, 1)
            case.read(TOP_STATUS)
        states = lane_status(case)
        for i in range(6):
            case.read(COEF + 4 * i)
        for i in range(7):
            case.read(stat_sum(i))
            case.read(stat_avg(i))
        case.read(HIST_PTR)
        case.read(lane(0, AGC_GAIN_NOW))
        for t in range(4):
            case.read(lane(t, PASS_COUNT))
            read_taps(case, t)
        return states

    def first(case):
        assert look(case) == [(0, 1, 0, 0)] * 4

    def step(state, change):
        def run(case):
            states = look(case)
            assert states == [state] * 4, f"framing: capture state {states}, meant {state}"
            if state[0]:
                for t in range(4):
                    for buffer in range(2):
                        for a in (0, 254, 255):
                            case.read(lane(t, snapshot(buffer, a)))
            if change in ("hold", "hold and release"):
                control_all(case, running | HOLD)
            if change in ("release", "hold and release"):
                control_all(case, running)
                assert lane_status(case) == [(0, state[1], 0, 0)] * 4
        return run

    starts = np.cumsum([0] + lengths[:-1])
    pauses = {int(start) + 10: look for start in starts[1:len(FRAMING_LENGTHS)]}
    pauses[10] = first
    for start, (_, state, change) in zip(starts[len(FRAMING_LENGTHS):], HOLD_STEPS):
        pauses[int(start) + 10] = step(state, change)
    run_stream(case, samples, lengths, pauses)
    case.pause()
    look(case)
    return {}


def case_history(case):
    rng = np.random.RandomState(1010)
    blocks = 300
    lengths = [BLOCK_WORDS] * blocks + [1]
    unit = gaussian_lanes(rng, sum(lengths), 100.0, mixing=0.3) / 100.0
    samples = scaled_by_block(unit, lengths, rng.uniform(10.0, 45.0, len(lengths)))

    # Full-scale negative input with DC removal off and the highest fixed gain
    # saturates the total-power sum, which sets bit 63 of those records.
    samples[:, 4 * (39 * BLOCK_WORDS + 200):4 * 45 * BLOCK_WORDS] = -128

    case.write(TOP_CTRL, EST_EN | HIST_EN)
    case.write(EMA_SHIFT, 2)
    control_all(case, DC_EN | AGC_EN)

    def saturate_on(case):
        control_all(case, 0)
        for t in range(4):
            case.write(lane(t, AGC_GAIN), 65535)

    def saturate_off(case):
        control_all(case, DC_EN | AGC_EN)
        for t in range(4):
            case.write(lane(t, AGC_GAIN), UNITY)

    def read_record(case, pol, record):
        low = case.read(history(pol, record))
        high = case.read(history(pol, record, high=True))
        return high << 32 | low

    def first_look(case):
        assert case.read(HIST_PTR) == 100
        for pol in range(2):
            read_record(case, pol, 0)
            read_record(case, pol, 99)
        saturated = [read_record(case, 0, r) >> 63 for r in range(40, 46)]
        assert saturated[1:5] == [1, 1, 1, 1] and saturated[5] == 0, f"history: bit 63 {saturated}"
        case.read(history(0, 50))
        latched = case.read(history(1, 7, high=True))
        case.write(history(1, 7), 0, error=True)
        assert case.read(history(0, 9, high=True)) == latched != case.model.top.history_ram[1][7] >> 32
        case.read(TOP_STATUS)

    def wrapped(case):
        pointer = case.read(HIST_PTR)
        assert pointer == 1 << 16 | 2
        for pol in range(2):
            read_record(case, pol, 2)
            read_record(case, pol, 1)

    pauses = {
        40 * BLOCK_WORDS: saturate_on,
        45 * BLOCK_WORDS: saturate_off,
        100 * BLOCK_WORDS + 5: first_look,
        258 * BLOCK_WORDS + 5: wrapped,
    }
    run_stream(case, samples, lengths, pauses)
    case.pause()
    assert case.read(HIST_PTR) == 1 << 16 | 44
    for pol in range(2):
        read_record(case, pol, 44)
        read_record(case, pol, 43)
    return {}


BUS_WATCH = (lane(0, tap(CENTRE - 1)), lane(0, tap(CENTRE + 1)), lane(0, PASS_COUNT), stat_sum(6),
             lane(0, DC_MEAN), lane(3, DC_MEAN), lane(0, AGC_GAIN_NOW))


def case_bus(case):
    rng = np.random.RandomState(1111)
    blocks = 60
    samples = pam2_lanes(rng, blocks * BLOCK_WORDS + 1, LMS_CHANNEL, LMS_AMPLITUDE, LMS_NOISE)

    control_all(case, ADAPT_EN | DC_EN | AGC_EN)
    for t in range(4):
        case.write(lane(t, MU_SHIFT), 5)
    case.write(TOP_CTRL, EST_EN)

    def crossing(case):
        for k, value in ((0, 0x00001234), (1, 0xFFFF8001), (2, 0x0001FFFF)):
            case.write(lane(3, target(k)), value)
            case.read(lane(3, target(k)))
        for k in range(3):
            case.write(lane(3, target(k)), 0)
        case.write(POWER_FLOOR, 0x00A5C3E1)
        case.read(POWER_FLOOR)
        case.write(POWER_FLOOR, 1024)
        case.write(GS_SCALE, 0x1FF)
        case.read(GS_SCALE)
        case.write(lane(2, AGC_TARGET), 0xFFFFF123)
        case.read(lane(2, AGC_TARGET))
        case.write(lane(1, AGC_GAIN), 0x0001A5C3)
        case.read(lane(1, AGC_GAIN))
        case.write(lane(0, tap(CENTRE + 1)), 0x0180)
        case.read(lane(0, tap(CENTRE + 1)))

    def look(case):
        for address in BUS_WATCH:
            case.read(address)
        for i in range(6):
            case.read(COEF + 4 * i)
        case.write(EMA_SHIFT, 0xFFFFFFF3)
        case.read(EMA_SHIFT)

    pauses = {20 * BLOCK_WORDS + 128: crossing, 40 * BLOCK_WORDS + 10: look}
    run_stream(case, samples, [BLOCK_WORDS] * blocks + [1], pauses)
    case.pause()
    look(case)
    values = {address: len(case.watch[address]) for address in BUS_WATCH}
    assert all(count > 10 for count in values.values()), f"bus: registers barely changed {values}"
    return {"values listed per register": " ".join(f"{a:#06x}:{n}" for a, n in values.items())}


# MAIN

CASE_LIST = [
    ("workload", case_workload),
    ("basic", case_basic),
    ("lms_level", case_lms_level),
    ("dc_offset", case_dc_offset),
    ("dispersed", case_dispersed),
    ("memories", case_memories),
    ("rst_core", case_rst_core),
    ("rst_apb", case_rst_apb),
    ("framing", case_framing),
    ("history", case_history),
    ("bus", case_bus),
]
WATCH = {"bus": BUS_WATCH}


def generate(directory, names, quiet=False):
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    for name, build in CASE_LIST:
        if names and name not in names:
            continue
        start = time.time()
        case = Case(name, watch=WATCH.get(name, ()))
        figures = build(case)
        case.finish()
        for suffix, text in case.files().items():
            (directory / (name + suffix)).write_text(text)
            written.append(name + suffix)
        if not quiet:
            print(f"{name}: {len(case.stim)} cycles, {len(case.expected)} words, {case.groups} groups, "
                  f"{time.time() - start:.1f} s")
            for label, value in figures.items():
                print(f"  {label}: {value}")
    return written


def check(names):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        written = generate(fresh, names, quiet=True)
        differ = []
        for filename in written:
            committed = CASES / filename
            if not committed.exists() or committed.read_bytes() != (fresh / filename).read_bytes():
                differ.append(filename)
        if not names:
            known = set(written) | {"README.rst"}
            differ += sorted(p.name + " (not generated)" for p in CASES.iterdir() if p.name not in known)
    for filename in differ:
        print(f"differs: tests/cases/{filename}")
    print(f"{len(written) - len(differ)} files match, {len(differ)} differ")
    return not differ


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of tests/cases from the model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--out", type=Path, default=CASES, help="folder to write (default tests/cases)")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    unknown = set(arguments.names) - {name for name, _ in CASE_LIST}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    if arguments.check:
        return 0 if check(arguments.names) else 1
    start = time.time()
    generate(arguments.out, arguments.names)
    print(f"total {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
