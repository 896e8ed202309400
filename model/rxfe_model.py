import math
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "rxfe_pkg.sv"

BLOCK_WORDS = 256
LMS_FIRST_WORD = 2
LMS_LAST_WORD = 129
UNITY = 16384
PRESET_WORD_BITS = 28
PRESET_TOTAL_BITS = 112

HISTORY_BASE = 0x1000
PARTITION_BASE = 0x4000
PARTITION_SPAN = 0x1000


class ModelError(Exception):
    pass


def package_taps(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise ModelError(f"TAPS not found in {path}")
    return int(match.group(1))


# ARITHMETIC

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def unpack_samples(word, count=4, bits=8):
    return [to_signed(word >> (bits * s), bits) for s in range(count)]


def pack_samples(samples, bits):
    word = 0
    for s, value in enumerate(samples):
        word |= to_unsigned(value, bits) << (bits * s)
    return word


def preset_bits(taps):
    return min(16, PRESET_TOTAL_BITS // taps)


def preset_to_taps(words, taps):
    bits = 0
    for m, word in enumerate(words):
        bits |= to_unsigned(word, PRESET_WORD_BITS) << (PRESET_WORD_BITS * m)
    width = preset_bits(taps)
    return [to_signed(((bits >> (width * k)) & ((1 << width) - 1)) << (16 - width), 16)
            for k in range(taps)]


def taps_to_preset(values, taps):
    width = preset_bits(taps)
    bits = 0
    for k, value in enumerate(values):
        bits |= (to_unsigned(value, 16) >> (16 - width)) << (width * k)
    return [(bits >> (PRESET_WORD_BITS * m)) & ((1 << PRESET_WORD_BITS) - 1) for m in range(4)]


def merge_bytes(old, value, strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask & 0xFFFFFFFF) | (value & mask)


# TRIBUTARY PARTITION

class Fir:
    def __init__(self, taps):
        self.taps = taps
        self.active = [UNITY if k == (taps - 1) // 2 else 0 for k in range(taps)]
        self.line = [0] * (taps - 1)

    def load(self, working):
        self.active = list(working)

    def step(self, samples):
        outputs = []
        for x in samples:
            window = [x] + self.line
            acc = sum(a * v for a, v in zip(self.active, window))
            outputs.append(saturate((acc + 512) >> 10, 14))
            self.line = window[:-1]
        return outputs


class DcLoop:
    def __init__(self):
        self.acc = 0

    def mean(self):
        return self.acc >> 10

    def step(self, fir, enable, shift):
        word_mean = sum(fir) >> 2
        mean = self.acc >> 10
        outputs = [saturate(f - mean, 14) for f in fir]
        if enable:
            self.acc = to_signed(self.acc + (((word_mean << 10) - self.acc) >> shift), 24)
        else:
            self.acc = 0
        return outputs


class Agc:
    def __init__(self):
        self.gain = UNITY
        self.sum = 0
        self.latched = 0
        self.latched_valid = False

    def block_start(self, ended_complete, enable, target, shift, fixed_gain):
        if enable:
            if self.latched_valid:
                step = ((target - (self.latched >> 10)) << 4) >> shift
                self.gain = clamp(self.gain + step, 0, 65535)
        else:
            self.gain = fixed_gain
        self.latched = self.sum
        self.latched_valid = ended_complete
        self.sum = 0

    def step(self, samples):
        outputs = [saturate((v * self.gain + 32768) >> 16, 12) for v in samples]
        self.sum = to_unsigned(self.sum + sum(abs(v) for v in outputs), 22)
        return outputs


class LmsEngine:
    def __init__(self, taps, mean_subtraction=True):
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.mean_subtraction = mean_subtraction
        self.passes = 0
        self.level = 0
        self.mean = 0
        self.stats_valid = False
        self.sums = [0] * taps

    def run_pass(self, buffer_words, working, adapt, freeze, mu_shift, targets):
        taps = self.taps
        start_taps = list(working)
        position = self.passes % 4
        mean = self.mean if self.mean_subtraction else 0

        raw = []
        for w in range(LMS_LAST_WORD + 1):
            raw.extend(unpack_samples(buffer_words[w]))
        centred = [4 * x - mean for x in raw]

        sums = [0] * taps
        abs_sum = 0
        raw_sum = 0
        for w in range(LMS_FIRST_WORD, LMS_LAST_WORD + 1):
            n = 4 * w + position
            y = sum(start_taps[k] * centred[n - k] for k in range(taps))
            ys = y >> 14
            error = ys - self.level if ys >= 0 else ys + self.level
            sign = 1 if error >= 0 else -1
            for k in range(taps):
                sums[k] += sign * centred[n - k]
            abs_sum += abs(ys)
            raw_sum += sum(raw[4 * w:4 * w + 4])

        # end of pass, update first and then the statistics
        if self.stats_valid and adapt and not freeze:
            for k in range(taps):
                if k == self.centre:
                    continue
                difference = sums[k] - ((targets[k] * self.level) >> 6)
                working[k] = saturate(working[k] - (difference >> mu_shift), 16)

        self.level = to_unsigned(abs_sum >> 7, 16)
        self.mean = to_signed((raw_sum + 64) >> 7, 10)
        self.sums = [to_signed(s, 20) for s in sums]
        self.stats_valid = True
        self.passes = (self.passes + 1) & 0xFFFF


class Partition:
    def __init__(self, taps, preset_ram=None, snapshot=None, mean_subtraction=True):
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.preset_ram = preset_ram if preset_ram is not None else [None] * 64
        self.snapshot = snapshot if snapshot is not None else [[None] * BLOCK_WORDS, [None] * BLOCK_WORDS]

        self.fir = Fir(taps)
        self.dc = DcLoop()
        self.agc = Agc()
        self.lms = LmsEngine(taps, mean_subtraction)
        self.working = [UNITY if k == self.centre else 0 for k in range(taps)]

        # registers
        self.control = 0
        self.framing = False
        self.dc_shift = 8
        self.agc_target = 256
        self.agc_shift = 4
        self.agc_gain = UNITY
        self.mu_shift = 12
        self.preset_select = 0
        self.targets = [0] * taps

        # framing and capture
        self.block_open = False
        self.count = 0
        self.current = 0
        self.full = [False, False]
        self.writing = False
        self.stopped = False

    def flag(self, bit):
        return bool(self.control >> bit & 1)

    @property
    def adapt(self):
        return self.flag(0)

    @property
    def hold(self):
        return self.flag(3)

    def process(self, word, block_start):
        samples = unpack_samples(word)
        complete = False
        if block_start:
            complete = self.block_open and self.count == BLOCK_WORDS
            if self.block_open and not complete:
                self.framing = True
            self.fir.load(self.working)

        fir = self.fir.step(samples)
        dc = self.dc.step(fir, self.flag(1), self.dc_shift)
        if block_start:
            self.agc.block_start(complete, self.flag(2), self.agc_target, self.agc_shift, self.agc_gain)
        outputs = self.agc.step(dc)

        if block_start:
            self.swap(complete)
            self.block_open = True
            self.count = 0
        if self.writing and self.count < BLOCK_WORDS:
            self.snapshot[self.current][self.count] = word
        if self.block_open:
            self.count = min(self.count + 1, BLOCK_WORDS + 1)
        return outputs

    def swap(self, complete):
        if self.stopped:
            return
        written = self.current
        if self.writing:
            self.full[written] = complete
        start_pass = self.adapt and not self.hold and self.writing and self.full[written]
        if self.hold:
            self.writing = False
            self.stopped = True
        else:
            self.current ^= 1
            self.full[self.current] = False
            self.writing = True

        # The update is applied at the swap, because no other writer can reach W before the pass ends.
        if start_pass:
            self.lms.run_pass(self.snapshot[written], self.working, self.adapt, self.flag(4),
                              self.mu_shift, self.targets)

    def load_preset(self, index):
        words = self.preset_ram[4 * index:4 * index + 4]
        if any(w is None for w in words):
            raise ModelError(f"preset {index} loaded before it was written")
        self.working = preset_to_taps(words, self.taps)

    # REGISTERS

    def status(self):
        return (int(self.framing)
                | int(self.stopped) << 1
                | self.current << 2
                | int(self.full[0]) << 3
                | int(self.full[1]) << 4
                | int(self.lms.stats_valid) << 6)

    def read(self, offset):
        taps = self.taps
        if offset == 0x000:
            return self.control, False
        if offset == 0x004:
            return self.status(), False
        if offset == 0x008:
            return self.dc_shift, False
        if offset == 0x00C:
            return self.agc_target, False
        if offset == 0x010:
            return self.agc_shift, False
        if offset == 0x014:
            return self.agc_gain, False
        if offset == 0x018:
            return self.agc.gain, False
        if offset == 0x01C:
            return self.mu_shift, False
        if offset == 0x020:
            return self.preset_select, False
        if offset == 0x024:
            return self.lms.level, False
        if offset == 0x028:
            return to_unsigned(self.lms.mean, 32), False
        if offset == 0x02C:
            return to_unsigned(self.dc.mean(), 32), False
        if offset == 0x030:
            return self.lms.passes, False
        if 0x040 <= offset < 0x040 + 4 * taps:
            return to_unsigned(self.working[(offset - 0x040) // 4], 32), False
        if 0x080 <= offset < 0x080 + 4 * taps:
            return to_unsigned(self.targets[(offset - 0x080) // 4], 32), False
        if 0x0C0 <= offset < 0x0C0 + 4 * taps:
            return to_unsigned(self.lms.sums[(offset - 0x0C0) // 4], 32), False
        if 0x400 <= offset < 0x500:
            word = self.preset_ram[(offset - 0x400) // 4]
            if word is None:
                raise ModelError(f"preset word at {offset:#x} read before it was written")
            return word, False
        if 0x800 <= offset < 0x1000:
            if not self.stopped:
                return 0, True
            word = self.snapshot[(offset - 0x800) // 0x400][(offset & 0x3FF) // 4]
            if word is None:
                raise ModelError(f"snapshot word at {offset:#x} read before it was written")
            return word, False
        return 0, False

    def peek(self, offset):
        return self.read(offset)[0]

    def write(self, offset, value, strobe=0xF):
        taps = self.taps
        if 0x400 <= offset < 0x500 or 0x800 <= offset < 0x1000:
            if strobe != 0xF:
                return True
            if offset < 0x500:
                self.preset_ram[(offset - 0x400) // 4] = value & ((1 << PRESET_WORD_BITS) - 1)
                return False
            if not self.stopped:
                return True
            self.snapshot[(offset - 0x800) // 0x400][(offset & 0x3FF) // 4] = value & 0xFFFFFFFF
            return False

        old = self.read(offset)[0]
        new = merge_bytes(old, value, strobe)
        if offset == 0x000:
            was_hold = self.hold
            self.control = new & 0x1F
            if was_hold and not self.hold:
                self.full = [False, False]
                self.stopped = False
        elif offset == 0x004:
            if strobe & 1 and value & 1:
                self.framing = False
        elif offset == 0x008:
            self.dc_shift = new & 0xF
        elif offset == 0x00C:
            self.agc_target = new & 0xFFF
        elif offset == 0x010:
            self.agc_shift = new & 0xF
        elif offset == 0x014:
            self.agc_gain = new & 0xFFFF
        elif offset == 0x01C:
            self.mu_shift = new & 0x1F
        elif offset == 0x020:
            self.preset_select = new & 0xF
            if strobe & 1:
                self.load_preset(self.preset_select)
        elif 0x040 <= offset < 0x040 + 4 * taps:
            self.working[(offset - 0x040) // 4] = to_signed(new, 16)
        elif 0x080 <= offset < 0x080 + 4 * taps:
            self.targets[(offset - 0x080) // 4] = to_signed(new, 16)
        return False


# TOP

def gram_schmidt(coefficients, i_samples, q_samples):
    gain_i, gain_q, h = coefficients
    i_out = [saturate((gain_i * i + 8192) >> 14, 10) for i in i_samples]
    q_out = [saturate((gain_q * q - h * i + 8192) >> 14, 10) for i, q in zip(i_samples, q_samples)]
    return i_out, q_out


def estimate(power_i, power_q, correlation, scale, power_floor):
    floor = max(power_floor, 1)
    if power_i < floor:
        return None
    k = clamp(divide_toward_zero(correlation << 14, power_i), -32767, 32767)
    power_q_orth = power_q - ((k * correlation) >> 14)
    if power_q_orth < floor:
        return None
    gain_i = min(65535, math.isqrt((scale * scale << 28) // power_i))
    gain_q = min(65535, math.isqrt((scale * scale << 28) // power_q_orth))
    h = saturate((gain_q * k) >> 14, 16)
    return gain_i, gain_q, h


def history_record(power_i, power_q, correlation, power_saturated):
    return ((power_i >> 2) & 0x1FFFFF
            | ((power_q >> 2) & 0x1FFFFF) << 21
            | to_unsigned(correlation >> 3, 21) << 42
            | int(power_saturated) << 63)


STAT_SIGNED = (False, False, True, False, False, True, False)


class Statistics:
    def __init__(self):
        self.acc = [0] * 7
        self.power_saturated = False
        self.latched = [0] * 7
        self.average = [0] * 7

    def restart(self):
        self.acc = [0] * 7
        self.power_saturated = False

    def add(self, lanes):
        xi, xq, yi, yq = (lane[0] >> 4 for lane in lanes)
        terms = (xi * xi, xq * xq, xi * xq, yi * yi, yq * yq, yi * yq,
                 xi * xi + xq * xq + yi * yi + yq * yq)
        if self.acc[6] + terms[6] > (1 << 24) - 1:
            self.power_saturated = True
        for i, term in enumerate(terms):
            total = self.acc[i] + term
            if STAT_SIGNED[i]:
                self.acc[i] = clamp(total, -(1 << 23), (1 << 23) - 1)
            else:
                self.acc[i] = min(total, (1 << 24) - 1)

    def update_averages(self, shift):
        for i in range(7):
            value = self.average[i] + ((self.latched[i] - self.average[i]) >> shift)
            self.average[i] = to_signed(value, 24) if STAT_SIGNED[i] else to_unsigned(value, 24)


class Top:
    def __init__(self, taps, history_ram=None):
        self.taps = taps
        self.history_ram = history_ram if history_ram is not None else [[None] * 256, [None] * 256]
        self.history_latch = 0

        self.control = 0
        self.framing = False
        self.floor = [False, False]
        self.ema_shift = 4
        self.scale = 256
        self.power_floor = 1024
        self.history_pointer = 0
        self.history_wrapped = False

        self.coefficients = [(UNITY, UNITY, 0), (UNITY, UNITY, 0)]
        self.pending = [None, None]
        self.stats = Statistics()
        self.block_open = False
        self.count = 0

    def process(self, lanes, block_start):
        if block_start:
            for pol in range(2):
                if self.pending[pol] is not None:
                    self.coefficients[pol] = self.pending[pol]
                    self.pending[pol] = None

        xi, xq = gram_schmidt(self.coefficients[0], lanes[0], lanes[1])
        yi, yq = gram_schmidt(self.coefficients[1], lanes[2], lanes[3])

        if block_start:
            if self.block_open:
                self.close_block(self.count == BLOCK_WORDS)
            self.stats.restart()
            self.block_open = True
            self.count = 0
        if self.block_open:
            self.stats.add(lanes)
            self.count = min(self.count + 1, BLOCK_WORDS + 1)

        word = 0
        for t, samples in enumerate((xi, xq, yi, yq)):
            word |= pack_samples(samples, 10) << (40 * t)
        return word

    def close_block(self, complete):
        stats = self.stats
        stats.latched = list(stats.acc)
        if not complete:
            self.framing = True
            return
        stats.update_averages(self.ema_shift)

        if self.control >> 1 & 1:
            for pol in range(2):
                base = 3 * pol
                self.history_ram[pol][self.history_pointer] = history_record(
                    stats.latched[base], stats.latched[base + 1], stats.latched[base + 2],
                    stats.power_saturated)
            self.history_pointer = (self.history_pointer + 1) & 0xFF
            if self.history_pointer == 0:
                self.history_wrapped = True

        if self.control & 1:
            for pol in range(2):
                base = 3 * pol
                result = estimate(stats.average[base], stats.average[base + 1],
                                  stats.average[base + 2], self.scale, self.power_floor)
                if result is None:
                    self.floor[pol] = True
                else:
                    self.pending[pol] = result

    # REGISTERS

    def read(self, address):
        if address == 0x000:
            return 0x52580000 + self.taps, False
        if address == 0x004:
            return self.control, False
        if address == 0x008:
            return int(self.framing) | int(self.floor[0]) << 2 | int(self.floor[1]) << 3, False
        if address == 0x00C:
            return self.ema_shift, False
        if address == 0x010:
            return self.scale, False
        if address == 0x014:
            return self.power_floor, False
        if address == 0x018:
            return self.history_pointer | int(self.history_wrapped) << 16, False
        if 0x100 <= address < 0x11C:
            return to_unsigned(self.stats.average[(address - 0x100) // 4], 32), False
        if 0x120 <= address < 0x13C:
            return to_unsigned(self.stats.latched[(address - 0x120) // 4], 32), False
        if 0x140 <= address < 0x158:
            index = (address - 0x140) // 4
            return to_unsigned(self.coefficients[index // 3][index % 3], 32), False
        if HISTORY_BASE <= address < HISTORY_BASE + 0x1000:
            if address & 4:
                return self.history_latch, False
            pol = (address - HISTORY_BASE) // 0x800
            record = self.history_ram[pol][(address & 0x7FF) // 8]
            if record is None:
                raise ModelError(f"history record at {address:#x} read before it was written")
            self.history_latch = record >> 32
            return record & 0xFFFFFFFF, False
        return 0, False

    def peek(self, address):
        latch = self.history_latch
        value = self.read(address)[0]
        self.history_latch = latch
        return value

    def write(self, address, value, strobe=0xF):
        if HISTORY_BASE <= address < HISTORY_BASE + 0x1000:
            return True
        if address >= 0x100:
            return False
        old = self.read(address)[0]
        new = merge_bytes(old, value, strobe)
        if address == 0x004:
            self.control = new & 0x3
        elif address == 0x008:
            if strobe & 1:
                if value & 1:
                    self.framing = False
                if value & 4:
                    self.floor[0] = False
                if value & 8:
                    self.floor[1] = False
        elif address == 0x00C:
            self.ema_shift = new & 0xF
        elif address == 0x010:
            self.scale = new & 0x3FF
        elif address == 0x014:
            self.power_floor = new & 0xFFFFFF
        return False


# SLICE

class Slice:
    def __init__(self, taps=None, mean_subtraction=True):
        self.taps = taps if taps is not None else package_taps()
        if self.taps not in (5, 7, 9):
            raise ModelError(f"TAPS must be 5, 7 or 9, not {self.taps}")
        self.mean_subtraction = mean_subtraction
        self.preset_ram = [[None] * 64 for _ in range(4)]
        self.snapshot = [[[None] * BLOCK_WORDS, [None] * BLOCK_WORDS] for _ in range(4)]
        self.history_ram = [[None] * 256, [None] * 256]
        self.ignore = 0
        self.reset_core()

    def reset_core(self):
        self.partitions = [Partition(self.taps, self.preset_ram[t], self.snapshot[t], self.mean_subtraction)
                           for t in range(4)]
        self.top = Top(self.taps, self.history_ram)

    def cycle(self, data, valid, block_start=False, reset=False):
        """One core cycle. Returns the output word of a taken valid word, else None."""
        if reset:
            self.reset_core()
            self.ignore = 4
            return None
        if self.ignore:
            self.ignore -= 1
            return None
        if not valid:
            return None
        lanes = [p.process((data >> (32 * t)) & 0xFFFFFFFF, block_start)
                 for t, p in enumerate(self.partitions)]
        return self.top.process(lanes, block_start)

    def pause(self):
        # The idle cycles of a pause also pass the edges that are ignored after a reset.
        self.ignore = 0

    def decode(self, address):
        address &= 0xFFFC
        if address < 0x2000:
            return self.top, address
        if PARTITION_BASE <= address < PARTITION_BASE + 4 * PARTITION_SPAN:
            return self.partitions[(address - PARTITION_BASE) // PARTITION_SPAN], address & (PARTITION_SPAN - 1)
        return None, address

    def apb_read(self, address):
        """Returns (data, pslverr)."""
        unit, offset = self.decode(address)
        return unit.read(offset) if unit else (0, False)

    def apb_write(self, address, value, strobe=0xF):
        """Returns pslverr."""
        unit, offset = self.decode(address)
        return unit.write(offset, value & 0xFFFFFFFF, strobe) if unit else False

    def peek(self, address):
        """Reads without the side effect of a history read."""
        unit, offset = self.decode(address)
        return unit.peek(offset) if unit else 0


# CASE FILES

APB_WRITE = 1
APB_READ = 2
APB_READ_ERROR = 3
APB_WRITE_ERROR = 4
APB_END = 15


def replay(stim_lines, apb_lines, taps=None):
    """Runs the model on the hex lines of a .stim and an .apb file.

    Returns the output words and a list of mismatches between the model's reads and the file.
    """
    groups = [[]]
    for line in apb_lines:
        value = int(line, 16)
        op = value >> 48
        if op == APB_END:
            groups.append([])
        else:
            groups[-1].append((op, (value >> 32) & 0xFFFF, value & 0xFFFFFFFF))
    groups.pop()

    model = Slice(taps)
    outputs = []
    mismatches = []

    def run_group(index):
        for op, address, data in groups[index]:
            if op in (APB_WRITE, APB_WRITE_ERROR):
                error = model.apb_write(address, data)
                if error != (op == APB_WRITE_ERROR):
                    mismatches.append((index, op, address, data, error))
            else:
                value, error = model.apb_read(address)
                if error != (op == APB_READ_ERROR) or (op == APB_READ and value != data):
                    mismatches.append((index, op, address, data, value))

    group = 0
    run_group(group)
    for line in stim_lines:
        value = int(line, 16)
        if value >> 131 & 1:
            model.pause()
            group += 1
            run_group(group)
        word = model.cycle(value & ((1 << 128) - 1), bool(value >> 128 & 1), bool(value >> 129 & 1),
                           bool(value >> 130 & 1))
        if word is not None:
            outputs.append(word)
    model.pause()
    for index in range(group + 1, len(groups)):
        run_group(index)
    return outputs, mismatches
