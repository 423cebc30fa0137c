from dataclasses import dataclass, field

import numpy as np

# SLOT LAYOUT
CHIPS = 864
BLOCKS = 44
HALF_BLOCKS = 22
CODES = 16
SHIFTS = 16
WINDOW = 8
SPREAD = 16
RESP_LENGTH = 23
TAIL = RESP_LENGTH - SPREAD
HALF2_START = 496
ESTIMATE_START = 368
MIDAMBLE_LENGTH = 128

# MEMORY MAP
MEM_WORDS = 512
MEMORIES = ("smp0", "smp1", "rsp0", "rsp1", "xc0", "xc1", "sym0", "sym1")
ESTIMATE_BASE = 384
MAP_BASE = 384
R1_BASE = 256

# REGISTERS
REG_CTRL = 0x0000
REG_CODE_MASK = 0x000C
REG_SHIFT_TEST = 0x0010
REG_SCRAMBLE = 0x0014
REG_MIDAMBLE = (0x0018, 0x001C, 0x0020, 0x0024)
MEM_BASE = 0x8000
MEM_STRIDE = 0x800

WINDOW_GAIN = (256, 181, 148, 128, 114, 105, 97, 91,
               85, 81, 77, 74, 71, 68, 66, 64)

QPSK_UNITS = np.array([[1, 0], [0, 1], [-1, 0], [0, -1]], dtype=np.int64)


# INTEGER HELPERS
# Complex values are int64 arrays whose last axis is (real, imaginary). The
# widest sum is 37 bits, so int64 is exact throughout.

def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(x, low, high)


def cmul(a, b):
    ar, ai = a[..., 0], a[..., 1]
    br, bi = b[..., 0], b[..., 1]
    return np.stack([ar * br - ai * bi, ar * bi + ai * br], axis=-1)


def conj(a):
    return np.stack([a[..., 0], -a[..., 1]], axis=-1)


def cmatvec(matrix, vector):
    """Complex matrix (K, J, 2) times complex vector (J, 2), exact."""
    mr, mi = matrix[..., 0], matrix[..., 1]
    vr, vi = vector[..., 0], vector[..., 1]
    return np.stack([mr @ vr - mi @ vi, mr @ vi + mi @ vr], axis=-1)


def bits_of(mask, count=16):
    return [k for k in range(count) if (mask >> k) & 1]


def popcount(value):
    return bin(value).count("1")


def first_chip(n):
    if n < HALF_BLOCKS:
        return SPREAD * n
    return HALF2_START + SPREAD * (n - HALF_BLOCKS)


def segments(lanes):
    """Blocks of each lane, as (first, stop) pairs."""
    length = -(-BLOCKS // lanes)
    result = []
    for lane in range(lanes):
        first = lane * length
        stop = min(BLOCKS, (lane + 1) * length)
        if first < stop:
            result.append((first, stop))
    return result


# CODES AND MIDAMBLE

def rev4(q):
    return ((q & 1) << 3) | ((q & 2) << 1) | ((q & 4) >> 1) | ((q & 8) >> 3)


def ovsf(k):
    return np.array([1 - 2 * (popcount(k & rev4(q)) & 1) for q in range(SPREAD)],
                    dtype=np.int64)


def scrambling(scramble):
    return np.array([1 - 2 * ((scramble >> q) & 1) for q in range(SPREAD)],
                    dtype=np.int64)


def signature(k, scramble):
    return ovsf(k) * scrambling(scramble)


def midamble_bits(midamble):
    return np.array([(midamble >> i) & 1 for i in range(MIDAMBLE_LENGTH)], dtype=np.int64)


def midamble_chips(midamble):
    """m[i] = (1 - 2 beta[i]) j^i."""
    sign = 1 - 2 * midamble_bits(midamble)
    rotation = QPSK_UNITS[np.arange(MIDAMBLE_LENGTH) % 4]
    return rotation * sign[:, None]


# CHANNEL ESTIMATE

def channel_estimate(samples, midamble):
    chips = midamble_chips(midamble)
    received = samples[ESTIMATE_START:ESTIMATE_START + MIDAMBLE_LENGTH]
    index = (np.arange(MIDAMBLE_LENGTH)[None, :] - np.arange(MIDAMBLE_LENGTH)[:, None]) % MIDAMBLE_LENGTH
    reference = conj(chips[index])
    total = cmul(received[None, :, :], reference).sum(axis=1)
    return sat(total >> 3, 16)


# SHIFT ENERGY TEST

@dataclass
class ShiftTest:
    energy: np.ndarray
    energy_total: int
    energy_max: int
    noise: int
    threshold: int
    active: int


def shift_test(estimate, scale):
    tap = (estimate[:, 0] >> 4) ** 2 + (estimate[:, 1] >> 4) ** 2
    energy = tap.reshape(SHIFTS, WINDOW).sum(axis=1)
    energy_total = int(energy.sum())
    noise = energy_total >> 4
    threshold = (noise * (scale & 0xFF)) >> 4
    active = 0
    for s in range(SHIFTS):
        if int(energy[s]) > threshold:
            active |= 1 << s
    return ShiftTest(energy=energy, energy_total=energy_total,
                     energy_max=int(energy.max()), noise=noise,
                     threshold=threshold, active=active)


# ALLOCATION

@dataclass
class Allocation:
    codes: int
    shift: list
    count: list
    gain: list


def allocate(code_map, active):
    """code_map is the 16 map words of one hypothesis."""
    codes = 0
    shift = [0] * CODES
    count = [0] * CODES
    gain = [0] * CODES
    for s in bits_of(active, SHIFTS):
        mask = code_map[s] & 0xFFFF
        for k in bits_of(mask):
            if not (codes >> k) & 1:
                shift[k] = s
                count[k] = popcount(mask)
                gain[k] = WINDOW_GAIN[count[k] - 1]
        codes |= mask
    return Allocation(codes=codes, shift=shift, count=count, gain=gain)


# COMBINED CODE RESPONSES

def responses(estimate, allocation, scramble):
    """b_k(t) for every active code, zero rows for the others."""
    response = np.zeros((CODES, RESP_LENGTH, 2), dtype=np.int64)
    for k in bits_of(allocation.codes):
        base = WINDOW * allocation.shift[k]
        window = (estimate[base:base + WINDOW] * allocation.gain[k]) >> 8
        chips = signature(k, scramble)
        total = np.zeros((RESP_LENGTH, 2), dtype=np.int64)
        for w in range(WINDOW):
            total[w:w + SPREAD] += chips[:, None] * window[w][None, :]
        response[k] = sat(total >> 2, 16)
    return response


# CROSS-CORRELATION

def correlate(left, right):
    """sum over t of conj(left_k(t)) right_j(t), for all k and j."""
    lr, li = left[..., 0], left[..., 1]
    rr, ri = right[..., 0], right[..., 1]
    real = lr @ rr.T + li @ ri.T
    imag = lr @ ri.T - li @ rr.T
    return np.stack([real, imag], axis=-1)


def cross_correlation(response, codes):
    r0 = sat(correlate(response, response) >> 10, 16)
    r1 = sat(correlate(response[:, SPREAD:], response[:, :TAIL]) >> 10, 16)
    inactive = [k for k in range(CODES) if not (codes >> k) & 1]
    for matrix in (r0, r1):
        matrix[inactive, :, :] = 0
        matrix[:, inactive, :] = 0
    return r0, r1


# RECIPROCALS

def reciprocal(rho):
    rho = max(int(rho), 32)
    length = rho.bit_length()
    shift = length - 6
    mant = min(32767, (1 << (length + 14)) // rho)
    return mant, shift


def reciprocal_word(mant, shift):
    return (mant & 0x7FFF) | ((shift & 0xF) << 16)


def reciprocals(r0, codes):
    mant = np.zeros(CODES, dtype=np.int64)
    shift = np.zeros(CODES, dtype=np.int64)
    for k in bits_of(codes):
        mant[k], shift[k] = reciprocal(r0[k, k, 0])
    return mant, shift


def scale(total, mant, shift):
    """sat16(total >>> sh_k), times mant_k, >>> 22, for every code k."""
    z = sat(total >> shift[:, None], 16)
    return (z * mant[:, None]) >> 22


# PASS 1

def block_windows(samples):
    starts = np.array([first_chip(n) for n in range(BLOCKS)])
    index = starts[:, None] + np.arange(RESP_LENGTH)[None, :]
    return samples[index]


def matched_filter(samples, response):
    """y for every block and code, shape (44, 16, 2)."""
    windows = block_windows(samples)
    br, bi = response[..., 0], response[..., 1]
    wr, wi = windows[..., 0], windows[..., 1]
    real = wr @ br.T + wi @ bi.T
    imag = wi @ br.T - wr @ bi.T
    return np.stack([real, imag], axis=-1)


def pass1(samples, response, mant, shift, codes):
    y = matched_filter(samples, response)
    x0 = np.zeros((BLOCKS, CODES, 2), dtype=np.int64)
    for n in range(BLOCKS):
        x0[n] = sat(scale(y[n], mant, shift), 8)
    inactive = [k for k in range(CODES) if not (codes >> k) & 1]
    x0[:, inactive, :] = 0
    return x0


# PASS 2

def decide(x):
    """Nearest QPSK point, ties to the real axis."""
    x = np.asarray(x, dtype=np.int64)
    re, im = x[..., 0], x[..., 1]
    on_real = np.abs(re) >= np.abs(im)
    real = np.where(on_real, np.where(re >= 0, 1, -1), 0)
    imag = np.where(on_real, 0, np.where(im >= 0, 1, -1))
    return np.stack([real, imag], axis=-1).astype(np.int64)


class BlockEqualizer:
    """Pass 2 of one block for one hypothesis."""

    def __init__(self, r0, r1, mant, shift, codes):
        self.weight = np.array([(codes >> k) & 1 for k in range(CODES)], dtype=np.int64)[:, None]
        self.same = r0.copy()
        self.same[np.arange(CODES), np.arange(CODES), :] = 0
        self.tail = conj(r1.transpose(1, 0, 2))
        self.head = r1
        self.mant = mant
        self.shift = shift

    def block(self, x0_block, previous, following):
        """Final estimates of one block.

        previous and following are the estimates whose decisions feed the
        second and third sums, or None where the sum is left out.
        """
        total = cmatvec(self.same, decide(x0_block) * self.weight)
        if previous is not None:
            total += cmatvec(self.tail, decide(previous) * self.weight)
        if following is not None:
            total += cmatvec(self.head, decide(following) * self.weight)
        v = scale(256 * total, self.mant, self.shift)
        return (x0_block - v) * self.weight


def pass2(x0, equalizer, lanes):
    x = np.zeros_like(x0)
    for first, stop in segments(lanes):
        for n in range(first, stop):
            previous = None
            if n not in (0, HALF_BLOCKS):
                previous = x[n - 1] if n > first else x0[n - 1]
            following = None
            if n not in (HALF_BLOCKS - 1, BLOCKS - 1):
                following = x0[n + 1]
            x[n] = equalizer.block(x0[n], previous, following)
    return x


# SOFT BITS

def soft_bits(x):
    x = np.asarray(x, dtype=np.int64)
    u = x[..., 0] + x[..., 1]
    w = x[..., 1] - x[..., 0]
    return np.clip(u >> 2, -32, 31), np.clip(w >> 2, -32, 31)


# CONFIGURATION

@dataclass
class SlotConfig:
    midamble: int
    scramble: int
    maps: tuple
    scale: int = 8
    code_mask: int = 0xFFFF
    lanes: int = 4

    def midamble_words(self):
        return [(self.midamble >> (32 * i)) & 0xFFFFFFFF for i in range(4)]

    def register_writes(self):
        """AHB writes that set the block up, in order."""
        writes = [(REG_CODE_MASK, self.code_mask & 0xFFFF),
                  (REG_SHIFT_TEST, self.scale & 0xFF),
                  (REG_SCRAMBLE, self.scramble & 0xFFFF)]
        for address, word in zip(REG_MIDAMBLE, self.midamble_words()):
            writes.append((address, word))
        for h in range(2):
            for s in range(SHIFTS):
                address = MEM_BASE + MEM_STRIDE * 3 + 4 * (MAP_BASE + SHIFTS * h + s)
                writes.append((address, self.maps[h][s] & 0xFFFFFFFF))
        writes.append((REG_CTRL, 0x3))
        return writes


# SLOT

@dataclass
class Hypothesis:
    allocation: Allocation
    response: np.ndarray
    r0: np.ndarray
    r1: np.ndarray
    mant: np.ndarray
    shift: np.ndarray
    x0: np.ndarray
    x: np.ndarray


@dataclass
class SlotResult:
    config: SlotConfig
    samples: np.ndarray
    estimate: np.ndarray
    shifts: ShiftTest
    hypotheses: list = field(default_factory=list)

    def status(self):
        codes = self.hypotheses[0].allocation.codes | (self.hypotheses[1].allocation.codes << 16)
        return [self.shifts.active, self.shifts.energy_max, self.shifts.noise, codes]

    def beats(self):
        """(hyp, code, sym, soft_i, soft_q) in the order of beats.hex."""
        result = []
        for h, hyp in enumerate(self.hypotheses):
            soft_i, soft_q = soft_bits(hyp.x)
            for k in bits_of(self.config.code_mask):
                have = (hyp.allocation.codes >> k) & 1
                for n in range(BLOCKS):
                    if have:
                        result.append((h, k, n, int(soft_i[n, k]), int(soft_q[n, k])))
                    else:
                        result.append((h, k, n, 0, 0))
        return result

    def memories(self):
        return memory_images(self)


def equalize(samples, estimate, allocation, scramble, lanes):
    codes = allocation.codes
    response = responses(estimate, allocation, scramble)
    r0, r1 = cross_correlation(response, codes)
    mant, shift = reciprocals(r0, codes)
    x0 = pass1(samples, response, mant, shift, codes)
    x = pass2(x0, BlockEqualizer(r0, r1, mant, shift, codes), lanes)
    return Hypothesis(allocation=allocation, response=response, r0=r0, r1=r1,
                      mant=mant, shift=shift, x0=x0, x=x)


def run_slot(samples, config):
    samples = np.asarray(samples, dtype=np.int64)
    estimate = channel_estimate(samples, config.midamble)
    shifts = shift_test(estimate, config.scale)
    result = SlotResult(config=config, samples=samples, estimate=estimate, shifts=shifts)
    for h in range(2):
        allocation = allocate(config.maps[h], shifts.active)
        result.hypotheses.append(
            equalize(samples, estimate, allocation, config.scramble, config.lanes))
    return result


# MEMORY IMAGES

FULL = 0xFFFFFFFF


def pack(value):
    return (int(value[0]) & 0xFFFF) | ((int(value[1]) & 0xFFFF) << 16)


def memory_images(result):
    """Contents and defined-bit masks of the eight memories after the slot."""
    words = {name: [0] * MEM_WORDS for name in MEMORIES}
    masks = {name: [0] * MEM_WORDS for name in MEMORIES}

    def put(name, address, value, mask=FULL):
        words[name][address] = (words[name][address] & ~mask | value & mask) & FULL
        masks[name][address] |= mask

    # samples
    for c in range(CHIPS):
        if c < HALF2_START:
            put("smp0", c, pack(result.samples[c]))
        else:
            put("smp1", c - HALF2_START, pack(result.samples[c]))

    # estimate and maps
    for tau in range(MIDAMBLE_LENGTH):
        put("rsp0", ESTIMATE_BASE + tau, pack(result.estimate[tau]))
    for h in range(2):
        for s in range(SHIFTS):
            put("rsp1", MAP_BASE + SHIFTS * h + s, result.config.maps[h][s] & FULL)

    for h, hyp in enumerate(result.hypotheses):
        codes = bits_of(hyp.allocation.codes)

        # responses
        for k in codes:
            for t in range(RESP_LENGTH):
                put(("rsp0", "rsp1")[h], RESP_LENGTH * k + t, pack(hyp.response[k, t]))

        # cross-correlation and reciprocals
        xc = ("xc0", "xc1")[h]
        for k in codes:
            for j in codes:
                if j == k:
                    put(xc, 17 * k, reciprocal_word(int(hyp.mant[k]), int(hyp.shift[k])))
                else:
                    put(xc, CODES * k + j, pack(hyp.r0[k, j]))
                put(xc, R1_BASE + CODES * k + j, pack(hyp.r1[k, j]))

        # estimates, in the bytes of the hypothesis
        stored = sat(hyp.x, 8)
        for n in range(BLOCKS):
            name = "sym0" if n < HALF_BLOCKS else "sym1"
            address = CODES * (n % HALF_BLOCKS)
            for k in codes:
                value = (int(stored[n, k, 0]) & 0xFF) | ((int(stored[n, k, 1]) & 0xFF) << 8)
                put(name, address + k, value << (16 * h), 0xFFFF << (16 * h))

    return words, masks
