import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rxfe_model import (Agc, DcLoop, Fir, LmsEngine, Slice, estimate, gram_schmidt, history_record,
                        pack_samples, preset_bits, preset_to_taps, replay, saturate, taps_to_preset,
                        to_signed, to_unsigned)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def identity(taps=7):
    return [16384 if k == (taps - 1) // 2 else 0 for k in range(taps)]


# DATA PATH

def test_fir_rounds_half_up_and_saturates():
    fir = Fir(7)
    fir.load([0, 0, 0, 16384, 0, 0, 0])
    # (16384 + 512) >> 10 = 16 and (-16384 + 512) >> 10 = -16
    assert fir.step([1, -1, 0, 0]) == [0, 0, 0, 16]
    assert fir.step([0, 0, 0, 0]) == [-16, 0, 0, 0]

    fir = Fir(7)
    fir.load([512] + [0] * 6)
    # 512 * 1 = 512, (512 + 512) >> 10 = 1; 511 + 512 rounds to 0
    assert fir.step([1, 0, 0, 0])[0] == 1
    fir.load([511] + [0] * 6)
    assert fir.step([1, 0, 0, 0])[0] == 0

    fir = Fir(7)
    fir.load([32767] * 7)
    assert fir.step([127] * 4)[3] == 8191
    fir.load([-32768] * 7)
    assert fir.step([127] * 4)[3] == -8192


def test_fir_history_crosses_words():
    fir = Fir(7)
    fir.load([0] * 6 + [16384])
    fir.step([5, 6, 7, 8])
    # tap 6 reaches six samples back, into the previous word
    assert fir.step([0, 0, 0, 0]) == [0, 0, 16 * 5, 16 * 6]


def test_dc_loop_uses_the_mean_before_the_word():
    dc = DcLoop()
    out = dc.step([100, 104, 96, 100], True, 0)
    assert out == [100, 104, 96, 100]
    assert dc.acc == 100 << 10
    out = dc.step([100, 104, 96, 100], True, 0)
    assert out == [0, 4, -4, 0]

    dc = DcLoop()
    dc.step([-7, -7, -7, -6], True, 2)
    # word mean (-27) >> 2 = -7, acc = (-7168) >> 2 = -1792, mean -1792 >> 10 = -2
    assert dc.acc == -1792 and dc.mean() == -2
    dc.step([0, 0, 0, 0], False, 2)
    assert dc.acc == 0


def test_agc_rounding_and_gain_update():
    agc = Agc()
    # (5 * 16384 + 32768) >> 16 = 1, (-6 * 16384 + 32768) >> 16 = -1, 0.5 rounds up, -0.5 to 0
    assert agc.step([5, -6, 2, -2]) == [1, -1, 1, 0]
    agc = Agc()
    agc.gain = 65535
    assert agc.step([8191, -8192, 0, 0])[:2] == [2047, -2048]

    agc = Agc()
    agc.sum = 300 << 10
    agc.block_start(True, True, 256, 4, 16384)
    assert agc.gain == 16384 and agc.latched == 300 << 10
    agc.sum = 256 << 10
    agc.block_start(True, True, 256, 4, 16384)
    # ((256 - 300) << 4) >> 4 = -44, from the sum latched one block earlier
    assert agc.gain == 16340
    agc.sum = 100 << 10
    agc.block_start(False, True, 256, 4, 16384)
    assert agc.gain == 16340
    agc.block_start(True, True, 256, 4, 16384)
    assert agc.gain == 16340
    agc.block_start(True, False, 256, 4, 20000)
    assert agc.gain == 20000


def test_lms_pass_on_a_constant_buffer():
    lms = LmsEngine(7)
    working = identity()
    words = [pack_samples([1, 1, 1, 1], 8)] * 130
    lms.run_pass(words, working, True, False, 0, [64] * 7)
    # xc = 4, ys = 4, e > 0, so every S[k] = 128 * 4
    assert lms.sums == [512] * 7
    assert lms.level == 4 and lms.mean == 4 and lms.passes == 1
    assert working == identity()

    lms.run_pass(words, working, True, False, 0, [64] * 7)
    # xc = 0, S = 0, D = -((64 * 4) >> 6) = -4, so each side tap rises by 4
    assert lms.sums == [0] * 7
    assert working == [4, 4, 4, 16384, 4, 4, 4]

    lms.run_pass(words, working, True, True, 0, [64] * 7)
    assert working == [4, 4, 4, 16384, 4, 4, 4]


def test_gram_schmidt_rounding():
    i_out, q_out = gram_schmidt((16384, 16384, 0), [100, -100, 2047, -2048], [3, -3, 0, 0])
    assert i_out == [100, -100, 511, -512]
    assert q_out == [3, -3, 0, 0]
    i_out, q_out = gram_schmidt((8192, 8192, 8192), [1, 3], [1, 0])
    # (8192 - 8192 + 8192) >> 14 = 0, (-3 * 8192 + 8192) >> 14 = -1
    assert i_out == [1, 2] and q_out == [0, -1]


# ESTIMATOR

def test_estimator_hand_values():
    assert estimate(65536, 65536, 0, 256, 1024) == (16384, 16384, 0)
    # k = 4096, PQo = 61440, gQ = isqrt(2^44 // 61440) = 16921, h = (16921 * 4096) >> 14
    assert estimate(65536, 65536, 16384, 256, 1024) == (16384, 16921, 4230)
    assert estimate(65536, 65536, -16384, 256, 1024) == (16384, 16921, -4231)
    assert estimate(1023, 65536, 0, 256, 1024) is None
    assert estimate(65536, 1000, 0, 256, 0) == (16384, 65535, 0)
    assert estimate(65536, 65536, 65536, 256, 1024) is None


def test_isqrt_identity():
    # r = isqrt(a^2 // b) is floor(a / sqrt(b)) when r^2 b <= a^2 < (r + 1)^2 b
    rng = random.Random(7)
    for _ in range(2000):
        a = rng.randrange(1, 1024) ** 2 << 28
        b = rng.randrange(1, 1 << 24)
        r = math.isqrt(a // b)
        assert r * r * b <= a < (r + 1) * (r + 1) * b
        assert estimate(b, b, 0, 256, 1)[0] == min(65535, math.isqrt((256 * 256 << 28) // b))


def test_history_record_packing():
    record = history_record(1 << 22, 12, -8, True)
    assert record & 0x1FFFFF == 1 << 20
    assert record >> 21 & 0x1FFFFF == 3
    assert to_signed(record >> 42 & 0x1FFFFF, 21) == -1
    assert record >> 63 == 1
    record = history_record(7, 0, (1 << 22) - 1, False)
    assert record & 0x1FFFFF == 1
    assert record >> 42 & 0x1FFFFF == (1 << 19) - 1
    assert record >> 63 == 0


# PRESETS

def test_preset_layout_at_7_taps():
    assert preset_bits(7) == 16
    words = [0x000BEEF, 0x1234567, 0x89ABCDE, 0xF0F0F0F]
    bits = words[0] | words[1] << 28 | words[2] << 56 | words[3] << 84
    taps = preset_to_taps(words, 7)
    assert taps == [to_signed(bits >> (16 * k) & 0xFFFF, 16) for k in range(7)]
    assert taps[0] == to_signed(0xBEEF, 16)
    # tap 1 takes bits 16 to 31: word 0 bits 27:16 and word 1 bits 3:0
    assert taps[1] == to_signed(0x7000, 16)
    assert taps_to_preset(taps, 7) == words


def test_preset_layout_at_5_taps():
    assert preset_bits(5) == 16
    taps = [-1, 2, -3, 16384, 5]
    words = taps_to_preset(taps, 5)
    # tap 3 splits at bit 56 between words 1 and 2; taps past 80 bits stay 0
    assert words == [0x002FFFF, 0x00FFFD0, 0x0000540, 0]
    assert preset_to_taps(words, 5) == taps


def test_preset_layout_at_9_taps():
    assert preset_bits(9) == 12
    words = [0xFFF0001, 0x0000000, 0x0000000, 0x0000000]
    # 12-bit fields left-aligned, tap 2 takes word 0 bits 27:24 and word 1 bits 7:0
    assert preset_to_taps(words, 9)[:3] == [16, -256, 240]
    taps = [16384, -16, 32752, 0, 0, 0, 0, 0, -32768]
    words = taps_to_preset(taps, 9)
    assert words[3] == 0x800 << 12
    assert preset_to_taps(words, 9) == taps


# REGISTERS

def test_reset_values():
    model = Slice(7)
    assert model.apb_read(0x000) == (0x52580007, False)
    expected = {0x004: 0, 0x008: 0, 0x00C: 4, 0x010: 256, 0x014: 1024, 0x018: 0,
                0x140: 16384, 0x144: 16384, 0x148: 0, 0x14C: 16384, 0x150: 16384, 0x154: 0}
    for address, value in expected.items():
        assert model.apb_read(address) == (value, False), hex(address)
    partition = {0x000: 0, 0x004: 0, 0x008: 8, 0x00C: 256, 0x010: 4, 0x014: 16384, 0x018: 16384,
                 0x01C: 12, 0x020: 0, 0x024: 0, 0x028: 0, 0x02C: 0, 0x030: 0, 0x04C: 16384, 0x040: 0}
    for offset, value in partition.items():
        assert model.apb_read(0x6000 + offset) == (value, False), hex(offset)
    assert model.apb_read(0x3000) == (0, False)
    assert model.apb_read(0x4100) == (0, False)


def test_field_masks_and_sign_extension():
    model = Slice(7)
    assert not model.apb_write(0x4040, 0x00018001)
    assert model.apb_read(0x4040) == (0xFFFF8001, False)
    assert not model.apb_write(0x4000, 0xFFFFFFFF)
    assert model.apb_read(0x4000) == (0x1F, False)
    assert not model.apb_write(0x010, 0xFFFFFFFF)
    assert model.apb_read(0x010) == (0x3FF, False)
    assert not model.apb_write(0x018, 5)
    assert model.apb_read(0x018) == (0, False)


def test_partial_strobes():
    model = Slice(7)
    assert not model.apb_write(0x014, 0xAABBCCDD, strobe=0b0010)
    assert model.apb_read(0x014) == (0x00CC00, False)
    assert model.apb_write(0x4400, 0x1234567, strobe=0b0111)
    assert not model.apb_write(0x4400, 0x1234567)
    assert model.apb_read(0x4400) == (0x1234567, False)


def test_memory_errors_and_hold():
    model = Slice(7)
    assert model.apb_read(0x4800) == (0, True)
    assert model.apb_write(0x4C00, 1)
    assert model.apb_write(0x1000, 1)
    model.apb_write(0x4000, 0x8)
    model.cycle(0x11, True, True)
    status = model.apb_read(0x4004)[0]
    assert status & 0x2
    assert not model.apb_write(0x4C04, 0xDEADBEEF, strobe=0xF)
    assert model.apb_write(0x4C04, 0, strobe=0x3)
    assert model.apb_read(0x4C04) == (0xDEADBEEF, False)
    model.apb_write(0x4000, 0)
    assert model.apb_read(0x4004)[0] & 0x1A == 0
    assert model.apb_read(0x4C04) == (0, True)


def test_history_latch():
    model = Slice(7)
    model.history_ram[0][5] = 0x1111222233334444
    model.history_ram[1][9] = 0x5555666677778888
    assert model.apb_read(0x1000 + 40) == (0x33334444, False)
    assert model.apb_read(0x1800 + 72 + 4) == (0x11112222, False)
    assert model.apb_read(0x1800 + 72) == (0x77778888, False)
    assert model.apb_read(0x1000 + 4) == (0x55556666, False)


def test_first_block_and_framing():
    model = Slice(7)
    model.apb_write(0x004, 2)
    for j in range(3 * 256 + 1):
        model.cycle(0, True, j in (0, 256, 511, 767))
    # blocks of 256, 255 and 256 words; two records, the short block sets FRAMING
    assert model.apb_read(0x018) == (2, False)
    assert model.apb_read(0x008) == (1, False)
    assert model.apb_read(0x4004)[0] & 1
    model.apb_write(0x008, 1)
    assert model.apb_read(0x008) == (0, False)


def test_reset_ignores_four_cycles():
    model = Slice(7)
    assert model.cycle(0x7F, True, True) is not None
    model.cycle(0, True, False, reset=True)
    taken = [model.cycle(0x7F, True, j == 4) is not None for j in range(6)]
    assert taken == [False, False, False, False, True, True]


def test_committed_small_cases_replay():
    for name in ("rst_apb", "memories", "rst_core"):
        stim = CASES / f"{name}.stim"
        assert stim.exists(), f"{stim} is missing, run model/make_cases.py"
        lines = (CASES / f"{name}.len").read_text().split()
        outputs, mismatches = replay(stim.read_text().split(), (CASES / f"{name}.apb").read_text().split())
        expected = [int(line, 16) for line in (CASES / f"{name}.exp").read_text().split()]
        assert not mismatches, mismatches[:3]
        assert outputs == expected
        assert int(lines[2], 16) == len(expected)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
