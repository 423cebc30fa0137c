from dataclasses import dataclass

import numpy as np

import jd_model as jd

DEFAULT_MAP = tuple(1 << s for s in range(jd.SHIFTS))

# 3GPP TS 25.223, 1.28 Mcps TDD QPSK: bit pair 00, 01, 10, 11
PAIR_POINTS = np.array([[0, 1], [1, 0], [-1, 0], [0, -1]], dtype=np.int64)


@dataclass
class Transmission:
    samples: np.ndarray       # (864, 2) received 12-bit samples
    symbols: np.ndarray       # (44, 16, 2) sent QPSK points, zero for idle codes
    bits: np.ndarray          # (44, 16, 2) sent bit pairs
    codes: int
    shift: list
    count: list
    channel: np.ndarray       # complex taps at delays 0 to 7
    amplitude: float
    sigma: float


def sent_allocation(code_map):
    """Codes on the air, the shift that carries each, and the codes per shift."""
    codes = 0
    shift = [0] * jd.CODES
    count = [0] * jd.CODES
    for s in range(jd.SHIFTS):
        mask = code_map[s] & 0xFFFF
        for k in jd.bits_of(mask & ~codes):
            shift[k] = s
            count[k] = jd.popcount(mask)
        codes |= mask
    return codes, shift, count


def random_channel(rng, paths=None):
    """Rayleigh taps at distinct delays 0 to 7, power falling 2.2 dB per chip, unit total power."""
    if paths is None:
        paths = rng.randint(2, 5)
    delays = np.sort(rng.choice(jd.WINDOW, size=paths, replace=False))
    power = np.exp(-(delays - delays[0]) / 2.0)
    taps = np.sqrt(power / 2) * (rng.standard_normal(paths) + 1j * rng.standard_normal(paths))
    channel = np.zeros(jd.WINDOW, dtype=complex)
    channel[delays] = taps
    return channel / np.sqrt(np.sum(np.abs(channel) ** 2))


def two_path_channel(first, second):
    channel = np.zeros(jd.WINDOW, dtype=complex)
    channel[first] = channel[second] = np.sqrt(0.5)
    return channel


def sigma_for(snr_db, amplitude):
    """Noise per real part for a symbol SNR (16 chips of one code) over a unit channel."""
    if snr_db is None:
        return 0.0
    return float(np.sqrt(jd.SPREAD * amplitude ** 2 / (2 * 10 ** (snr_db / 10))))


# Residue-class sums (mod 8) of a midamble, halved. Each has zero periodic
# autocorrelation off lag 0 and energy 36.
PERFECT_FOLDS = ((-3, -3, 0, 0, -3, 3, 0, 0),
                 (-3, -2, -1, 2, -3, 2, 1, -2),
                 (-2, -3, -2, -1, 2, -3, 2, 1),
                 (-4, -2, 0, -2, -2, 2, 0, 2))


def periodic_sidelobes(signs):
    """Periodic autocorrelation of +-1 rows, lag 0 dropped."""
    spectrum = np.fft.fft(signs, axis=-1)
    correlation = np.fft.ifft(np.abs(spectrum) ** 2, axis=-1).real
    return np.rint(correlation[..., 1:]).astype(np.int64)


def random_midamble(rng, steps=120):
    """Random basic midamble that the correlating estimator can use at full load.

    The correlator sees the sum of all shifts, so at full load its error is
    the periodic autocorrelation of the residue-class sums, which for plain
    random bits is about a third of a tap. The sums are therefore drawn from
    PERFECT_FOLDS, and swaps inside a class then lower the remaining sidelobes.
    """
    fold = np.roll(np.array(PERFECT_FOLDS[rng.randint(len(PERFECT_FOLDS))]), rng.randint(8))
    fold *= 1 - 2 * rng.randint(2)
    signs = np.empty(jd.MIDAMBLE_LENGTH, dtype=np.int64)
    for p in range(jd.WINDOW):
        plus = 8 + fold[p]
        column = np.array([1] * plus + [-1] * (16 - plus))
        rng.shuffle(column)
        signs[p::jd.WINDOW] = column

    # greedy swaps of opposite signs within one residue class
    cost = int(np.sum(periodic_sidelobes(signs) ** 2))
    for _ in range(steps):
        pairs = []
        for p in range(jd.WINDOW):
            members = np.arange(p, jd.MIDAMBLE_LENGTH, jd.WINDOW)
            plus = members[signs[members] > 0]
            minus = members[signs[members] < 0]
            pairs.extend((a, b) for a in plus for b in minus)
        pairs = np.array(pairs)
        trial = np.repeat(signs[None, :], len(pairs), axis=0)
        rows = np.arange(len(pairs))
        trial[rows, pairs[:, 0]] *= -1
        trial[rows, pairs[:, 1]] *= -1
        costs = np.sum(periodic_sidelobes(trial) ** 2, axis=1)
        best = int(np.argmin(costs))
        if costs[best] >= cost:
            break
        signs = trial[best]
        cost = int(costs[best])

    value = 0
    for i in range(jd.MIDAMBLE_LENGTH):
        if signs[i] < 0:
            value |= 1 << i
    return value


def transmit(rng, code_map, amplitude, channel, sigma, midamble, scramble):
    codes, shift, count = sent_allocation(code_map)
    bits = rng.randint(0, 2, size=(jd.BLOCKS, jd.CODES, 2)).astype(np.int64)
    symbols = PAIR_POINTS[2 * bits[..., 0] + bits[..., 1]]
    idle = [k for k in range(jd.CODES) if not (codes >> k) & 1]
    symbols[:, idle, :] = 0
    bits[:, idle, :] = 0
    points = symbols[..., 0] + 1j * symbols[..., 1]

    # data halves
    sent = np.zeros(jd.CHIPS, dtype=complex)
    for k in jd.bits_of(codes):
        chips = jd.signature(k, scramble)
        for n in range(jd.BLOCKS):
            start = jd.first_chip(n)
            sent[start:start + jd.SPREAD] += amplitude * points[n, k] * chips

    # midamble, with the power of all codes on its shift
    basic = jd.midamble_chips(midamble)
    basic = basic[:, 0] + 1j * basic[:, 1]
    index = np.arange(-16, jd.MIDAMBLE_LENGTH)
    for s in range(jd.SHIFTS):
        if code_map[s] & 0xFFFF:
            gain = np.sqrt(jd.popcount(code_map[s] & 0xFFFF)) * amplitude
            sent[jd.ESTIMATE_START + index] += gain * basic[(index - jd.WINDOW * s) % jd.MIDAMBLE_LENGTH]

    received = np.convolve(sent, channel)[:jd.CHIPS]
    noise = rng.standard_normal((jd.CHIPS, 2)) * sigma
    real = np.floor(received.real + noise[:, 0] + 0.5)
    imag = np.floor(received.imag + noise[:, 1] + 0.5)
    samples = np.clip(np.stack([real, imag], axis=-1), -2048, 2047).astype(np.int64)
    return Transmission(samples=samples, symbols=symbols, bits=bits, codes=codes,
                        shift=shift, count=count, channel=channel,
                        amplitude=amplitude, sigma=sigma)


def symbol_errors(hypothesis, sent):
    """Pass-1 errors, pass-2 errors and symbols counted, over the sent codes the hypothesis has."""
    codes = jd.bits_of(hypothesis.allocation.codes & sent.codes)
    truth = sent.symbols[:, codes, :]
    first = np.any(jd.decide(hypothesis.x0[:, codes, :]) != truth, axis=-1)
    final = np.any(jd.decide(hypothesis.x[:, codes, :]) != truth, axis=-1)
    return int(first.sum()), int(final.sum()), truth.shape[0] * truth.shape[1]
