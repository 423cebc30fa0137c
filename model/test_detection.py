import dataclasses

import numpy as np

import jd_model as jd
import slot_gen as gen

AMPLITUDE = 128.0


def detect(sent, midamble, scramble, code_map, allocation=None):
    """Hypothesis with the given map, or with a forced allocation."""
    estimate = jd.channel_estimate(sent.samples, midamble)
    if allocation is None:
        allocation = jd.allocate(code_map, jd.shift_test(estimate, 8).active)
    return jd.equalize(sent.samples, estimate, allocation, scramble, 4)


def error_power(x, symbols, codes):
    """Mean error power after the best real gain, relative to that gain squared."""
    x = x[:, codes, 0] + 1j * x[:, codes, 1]
    d = symbols[:, codes, 0] + 1j * symbols[:, codes, 1]
    gain = np.sum(x * np.conj(d)).real / np.sum(np.abs(d) ** 2)
    return float(np.mean(np.abs(x - gain * d) ** 2) / gain ** 2)


def wrong_decisions(x, symbols, codes):
    return int(np.any(jd.decide(x[:, codes]) != symbols[:, codes], axis=-1).sum())


def pass2_without_next(x0, equalizer, lanes):
    """Pass 2 with the third sum left out."""
    x = np.zeros_like(x0)
    for first, stop in jd.segments(lanes):
        for n in range(first, stop):
            previous = None
            if n not in (0, jd.HALF_BLOCKS):
                previous = x[n - 1] if n > first else x0[n - 1]
            x[n] = equalizer.block(x0[n], previous, None)
    return x


def equalize_with_symbols(x0, equalizer, symbols, use_next):
    """Pass 2 with the sent symbols in place of the decisions."""
    x = np.zeros_like(x0)
    for n in range(jd.BLOCKS):
        total = jd.cmatvec(equalizer.same, symbols[n])
        if n not in (0, jd.HALF_BLOCKS):
            total += jd.cmatvec(equalizer.tail, symbols[n - 1])
        if use_next and n not in (jd.HALF_BLOCKS - 1, jd.BLOCKS - 1):
            total += jd.cmatvec(equalizer.head, symbols[n + 1])
        x[n] = x0[n] - jd.scale(256 * total, equalizer.mant, equalizer.shift)
    return x


# SLOT GENERATOR

def test_midamble_folds_are_perfect():
    for fold in gen.PERFECT_FOLDS:
        fold = np.array(fold)
        assert [int(np.dot(fold, np.roll(fold, r))) for r in range(8)] == [36] + [0] * 7


def test_full_load_estimate_is_clean():
    rng = np.random.RandomState(3)
    midamble = gen.random_midamble(rng)
    signs = 1 - 2 * jd.midamble_bits(midamble)
    assert np.sum(gen.periodic_sidelobes(signs) ** 2) < 4000
    channel = gen.random_channel(rng, 3)
    sent = gen.transmit(rng, list(gen.DEFAULT_MAP), AMPLITUDE, channel, 0.0, midamble, 0)
    estimate = jd.channel_estimate(sent.samples, midamble)
    expected = np.tile(18 * AMPLITUDE * channel, jd.SHIFTS)
    error = estimate[:, 0] + 1j * estimate[:, 1] - expected
    assert np.max(np.abs(error)) < 4, np.max(np.abs(error))


# PASS 2 AGAINST PASS 1

def symbol_error_rates(code_count, slots, snr_db, seed):
    rng = np.random.RandomState(seed)
    first = final = total = 0
    for slot in range(slots):
        if slot % 4 == 0:
            midamble = gen.random_midamble(rng)
        scramble = int(rng.randint(1 << 16))
        shifts = rng.choice(jd.SHIFTS, size=code_count, replace=False)
        code_map = [1 << s if s in shifts else 0 for s in range(jd.SHIFTS)]
        sent = gen.transmit(rng, code_map, AMPLITUDE, gen.random_channel(rng),
                            gen.sigma_for(snr_db, AMPLITUDE), midamble, scramble)
        hypothesis = detect(sent, midamble, scramble, gen.DEFAULT_MAP)
        errors = gen.symbol_errors(hypothesis, sent)
        first += errors[0]
        final += errors[1]
        total += errors[2]
    return first / total, final / total


def test_pass2_beats_pass1_at_16_codes():
    first, final = symbol_error_rates(16, 40, 15.0, seed=16)
    message = f"16 codes, 15 dB: pass 1 SER {first:.4f}, pass 2 SER {final:.4f}"
    print(message)
    assert first > 0.02, message
    assert final < 0.9 * first, message


def test_pass2_beats_pass1_at_8_codes():
    first, final = symbol_error_rates(8, 40, 15.0, seed=8)
    message = f"8 codes, 15 dB: pass 1 SER {first:.4f}, pass 2 SER {final:.4f}"
    print(message)
    assert first > 0.02, message
    assert final < 0.5 * first, message


# NEXT-SYMBOL TERM

def test_next_symbol_term():
    rng = np.random.RandomState(7)
    midamble = gen.random_midamble(rng)
    scramble = int(rng.randint(1 << 16))
    sent = gen.transmit(rng, list(gen.DEFAULT_MAP), AMPLITUDE, gen.two_path_channel(0, 7),
                        0.0, midamble, scramble)
    hypothesis = detect(sent, midamble, scramble, gen.DEFAULT_MAP)
    codes = list(range(jd.CODES))
    assert hypothesis.allocation.codes == 0xFFFF
    equalizer = jd.BlockEqualizer(hypothesis.r0, hypothesis.r1, hypothesis.mant,
                                  hypothesis.shift, 0xFFFF)

    matched = error_power(hypothesis.x0, sent.symbols, codes)
    full = error_power(hypothesis.x, sent.symbols, codes)
    without = error_power(pass2_without_next(hypothesis.x0, equalizer, 4), sent.symbols, codes)
    ideal = equalize_with_symbols(hypothesis.x0, equalizer, sent.symbols, True)
    ideal_without = equalize_with_symbols(hypothesis.x0, equalizer, sent.symbols, False)
    message = (f"error power: matched filter {matched:.4f}, pass 2 {full:.4f}, "
               f"pass 2 without third sum {without:.4f}; with sent symbols as decisions "
               f"{error_power(ideal, sent.symbols, codes):.4f} and "
               f"{error_power(ideal_without, sent.symbols, codes):.4f}; wrong decisions "
               f"pass 1 {wrong_decisions(hypothesis.x0, sent.symbols, codes)}, "
               f"pass 2 {wrong_decisions(hypothesis.x, sent.symbols, codes)}, "
               f"with sent symbols {wrong_decisions(ideal, sent.symbols, codes)} of 704")
    print(message)

    # from pass-1 decisions
    assert full < 0.6 * matched, message
    assert without > 1.15 * full, message
    assert wrong_decisions(hypothesis.x, sent.symbols, codes) < 0.5 * wrong_decisions(
        hypothesis.x0, sent.symbols, codes), message

    # with every decision right, the third sum takes out nearly all of the rest
    assert error_power(ideal, sent.symbols, codes) < 0.05 * matched, message
    assert error_power(ideal_without, sent.symbols, codes) > 5 * error_power(
        ideal, sent.symbols, codes), message
    assert wrong_decisions(ideal, sent.symbols, codes) == 0, message


# WINDOW GAIN

def test_window_gain():
    rng = np.random.RandomState(4)
    for trial in range(3):
        midamble = gen.random_midamble(rng)
        scramble = int(rng.randint(1 << 16))
        shift = int(rng.randint(jd.SHIFTS))
        codes = sorted(int(k) for k in rng.choice(jd.CODES, size=4, replace=False))
        code_map = [0] * jd.SHIFTS
        code_map[shift] = sum(1 << k for k in codes)
        sent = gen.transmit(rng, code_map, AMPLITUDE, gen.random_channel(rng, 4),
                            gen.sigma_for(25.0, AMPLITUDE), midamble, scramble)

        with_gain = detect(sent, midamble, scramble, code_map)
        allocation = with_gain.allocation
        assert allocation.codes == sent.codes
        assert all(allocation.gain[k] == 128 for k in codes)
        flat = dataclasses.replace(allocation, gain=[256] * jd.CODES)
        without_gain = detect(sent, midamble, scramble, code_map, allocation=flat)

        before = error_power(with_gain.x0, sent.symbols, codes)
        after = error_power(with_gain.x, sent.symbols, codes)
        flat_before = error_power(without_gain.x0, sent.symbols, codes)
        flat_after = error_power(without_gain.x, sent.symbols, codes)
        message = (f"trial {trial}, shift {shift}, codes {codes}: with gain {before:.4f} -> "
                   f"{after:.4f}, without gain {flat_before:.4f} -> {flat_after:.4f}")
        print(message)
        assert after < 0.25 * before, message
        assert flat_after > 0.7 * flat_before, message
