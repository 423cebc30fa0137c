import numpy as np

import jd_model as jd
import slot_gen as gen


# OVSF CODES

def ovsf_tree(spread):
    """Codes of one spreading factor by the recursive definition, in tree order."""
    codes = [[1]]
    while len(codes[0]) < spread:
        codes = [half for code in codes for half in (code + code, code + [-c for c in code])]
    return codes


def ovsf_mismatches(table):
    reference = ovsf_tree(jd.SPREAD)
    return [k for k in range(jd.CODES) if list(table[k]) != reference[k]]


def test_ovsf_codes():
    table = [jd.ovsf(k) for k in range(jd.CODES)]
    assert ovsf_mismatches(table) == []
    assert list(table[1]) == [1] * 8 + [-1] * 8
    assert list(table[15][:8]) == [1, -1, -1, 1, -1, 1, 1, -1]
    bad = [code.copy() for code in table]
    bad[5][3] *= -1
    assert ovsf_mismatches(bad) == [5]


def test_signature_scrambles():
    chips = jd.signature(3, 0x8001)
    assert chips[0] == -jd.ovsf(3)[0] and chips[15] == -jd.ovsf(3)[15]
    assert list(chips[1:15]) == list(jd.ovsf(3)[1:15])


# DECISIONS

DECISIONS = [((5, 5), (1, 0)), ((-5, 5), (-1, 0)), ((0, 0), (1, 0)), ((0, -3), (0, -1)),
             ((-3, -3), (-1, 0)), ((2, -7), (0, -1)), ((-7, 2), (-1, 0)), ((1, 2), (0, 1)),
             ((127, -128), (0, -1)), ((-128, 127), (-1, 0)), ((383, 0), (1, 0))]


def decision_mismatches(table):
    return [point for point, expected in table
            if tuple(jd.decide(np.array(point))) != expected]


def test_decisions():
    assert decision_mismatches(DECISIONS) == []
    assert decision_mismatches([((5, 5), (0, 1))]) == [(5, 5)]


# SOFT BITS

# bit pair, QPSK point, soft bits of 64 times the point
QPSK_TABLE = [((0, 0), (0, 1), (16, 16)), ((0, 1), (1, 0), (16, -16)),
              ((1, 0), (-1, 0), (-16, 16)), ((1, 1), (0, -1), (-16, -16))]


def soft_bit_mismatches(table):
    wrong = []
    for bits, point, soft in table:
        x = 64 * np.array(point)
        got = tuple(int(v) for v in jd.soft_bits(x))
        sent = tuple(int(v) for v in gen.PAIR_POINTS[2 * bits[0] + bits[1]])
        signs = tuple(0 if v > 0 else 1 for v in got)
        if got != soft or sent != point or signs != bits:
            wrong.append(bits)
    return wrong


def test_soft_bits_of_qpsk_points():
    assert soft_bit_mismatches(QPSK_TABLE) == []
    swapped = [QPSK_TABLE[0], ((0, 1), (-1, 0), (16, -16))]
    assert soft_bit_mismatches(swapped) == [(0, 1)]


def test_soft_bit_clamps():
    cases = {(383, 383): (31, 0), (-383, -383): (-32, 0), (383, -383): (0, -32),
             (-1, 0): (-1, 0), (128, 0): (31, -32), (0, 0): (0, 0)}
    for x, expected in cases.items():
        assert tuple(int(v) for v in jd.soft_bits(np.array(x))) == expected, x


# RECIPROCALS

RECIPROCALS = {0: (32767, 0), 31: (32767, 0), 32: (32767, 0), 100: (20971, 1),
               4096: (32767, 7), 4097: (32760, 7), 5000: (26843, 7), 32767: (16384, 9)}


def reciprocal_mismatches(table):
    return [rho for rho, expected in table.items() if jd.reciprocal(rho) != expected]


def test_reciprocal_values():
    assert reciprocal_mismatches(RECIPROCALS) == []
    assert reciprocal_mismatches({100: (20972, 1)}) == [100]
    assert jd.reciprocal_word(20971, 1) == 0x151EB


def test_reciprocal_range():
    for rho in range(32, 32768):
        mant, shift = jd.reciprocal(rho)
        length = rho.bit_length()
        assert 0 <= shift <= 9 and 16384 <= mant <= 32767
        assert abs(mant * rho / 2 ** (length + 14) - 1) < 2 ** -14


# WINDOW GAIN

def gain_mismatches(table):
    """Entries that are not round(256 / sqrt(M)), checked in integers."""
    wrong = []
    for count, gain in enumerate(table, start=1):
        if not (2 * gain - 1) ** 2 * count <= 4 * 65536 < (2 * gain + 1) ** 2 * count:
            wrong.append(count)
    return wrong


def test_window_gain_table():
    assert gain_mismatches(jd.WINDOW_GAIN) == []
    bad = list(jd.WINDOW_GAIN)
    bad[5] = 104
    assert gain_mismatches(bad) == [6]


# STAGES BY HAND

def test_channel_estimate_peak():
    chips = jd.midamble_chips(0x0123456789ABCDEF0FEDCBA987654321)
    samples = np.zeros((jd.CHIPS, 2), dtype=np.int64)
    index = (np.arange(128) - 8 * 5 - 3) % 128
    samples[368:496] = 100 * chips[index]
    estimate = jd.channel_estimate(samples, 0x0123456789ABCDEF0FEDCBA987654321)
    assert list(estimate[43]) == [1600, 0]
    samples[368:496] = -3 * chips[index]
    estimate = jd.channel_estimate(samples, 0x0123456789ABCDEF0FEDCBA987654321)
    assert list(estimate[43]) == [-48, 0]


def test_channel_estimate_rounds_down():
    samples = np.zeros((jd.CHIPS, 2), dtype=np.int64)
    samples[368] = [5, 0]
    estimate = jd.channel_estimate(samples, 0)
    # m[i] = j^i, so h[tau] = (5 conj(j^-tau)) >>> 3 = (5 j^tau) >>> 3
    assert list(estimate[0]) == [0, 0]
    assert list(estimate[1]) == [0, 0]
    assert list(estimate[2]) == [-1, 0]
    assert list(estimate[3]) == [0, -1]


def test_shift_test_by_hand():
    estimate = np.zeros((128, 2), dtype=np.int64)
    estimate[24:32] = [160, 0]
    estimate[56:64] = [-17, 0]
    result = jd.shift_test(estimate, 8)
    assert result.energy[3] == 800 and result.energy[7] == 32
    assert result.noise == 52 and result.energy_max == 800 and result.threshold == 26
    assert result.active == (1 << 3) | (1 << 7)
    assert jd.shift_test(estimate, 20).active == 1 << 3


def test_allocation_by_hand():
    code_map = [0] * 16
    code_map[0] = 1 << 1
    code_map[2] = 0xFFFF0000 | (1 << 0) | (1 << 3) | (1 << 5)
    code_map[6] = (1 << 3) | (1 << 7)
    code_map[9] = 1 << 7
    active = (1 << 2) | (1 << 6) | (1 << 9)
    allocation = jd.allocate(code_map, active)
    assert allocation.codes == 0b10101001
    assert [allocation.shift[k] for k in (0, 3, 5, 7)] == [2, 2, 2, 6]
    assert [allocation.count[k] for k in (0, 3, 5, 7)] == [3, 3, 3, 2]
    assert [allocation.gain[k] for k in (0, 3, 5, 7)] == [148, 148, 148, 181]


def test_response_and_correlation_by_hand():
    estimate = np.zeros((128, 2), dtype=np.int64)
    estimate[8 * 4] = [400, -200]
    allocation = jd.Allocation(codes=1 << 6, shift=[4] * 16, count=[2] * 16, gain=[181] * 16)
    response = jd.responses(estimate, allocation, 0)
    chips = jd.ovsf(6)
    for t in range(16):
        assert list(response[6, t]) == ([70, -36] if chips[t] > 0 else [-71, 35])
    assert not response[6, 16:].any() and not response[5].any()
    r0, r1 = jd.cross_correlation(response, 1 << 6)
    assert list(r0[6, 6]) == [(8 * (70 ** 2 + 36 ** 2) + 8 * (71 ** 2 + 35 ** 2)) >> 10, 0] == [97, 0]
    assert not r1.any()


def test_packing_and_segments():
    assert jd.pack((-1, 2)) == 0x0002FFFF
    assert jd.segments(4) == [(0, 11), (11, 22), (22, 33), (33, 44)]
    assert jd.segments(3) == [(0, 15), (15, 30), (30, 44)]
    assert jd.segments(5)[-1] == (36, 44) and jd.segments(6)[-1] == (40, 44)
    assert [jd.first_chip(n) for n in (0, 21, 22, 43)] == [0, 336, 496, 832]
