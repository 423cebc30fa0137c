import numpy as np
import pytest

import jd_model as jd
import make_cases
import slot_gen as gen

# A second, scalar implementation of the arithmetic, in plain Python integers
# and written straight from the specification, checks the vectorized model.


def clamp(x, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, x))


def cx_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cx_conj(a):
    return (a[0], -a[1])


def cx_sum(values):
    return (sum(v[0] for v in values), sum(v[1] for v in values))


def scalar_slot(samples, config):
    r = [(int(s[0]), int(s[1])) for s in samples]

    # estimate
    beta = [(config.midamble >> i) & 1 for i in range(128)]
    unit = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    m = [((1 - 2 * beta[i]) * unit[i % 4][0], (1 - 2 * beta[i]) * unit[i % 4][1]) for i in range(128)]
    h = []
    for tau in range(128):
        total = cx_sum([cx_mul(r[368 + i], cx_conj(m[(i - tau) % 128])) for i in range(128)])
        h.append((clamp(total[0] >> 3, 16), clamp(total[1] >> 3, 16)))

    # shift test
    a = [(v[0] >> 4) ** 2 + (v[1] >> 4) ** 2 for v in h]
    energy = [sum(a[8 * s + w] for w in range(8)) for s in range(16)]
    noise = sum(energy) >> 4
    active = [s for s in range(16) if energy[s] > (noise * config.scale) >> 4]
    status = [sum(1 << s for s in active), max(energy), noise]

    outputs = []
    for h_index in range(2):
        code_map = [word & 0xFFFF for word in config.maps[h_index]]
        codes = sorted({k for s in active for k in range(16) if (code_map[s] >> k) & 1})
        shift = {k: min(s for s in active if (code_map[s] >> k) & 1) for k in codes}
        gain = {k: round(256 / (bin(code_map[shift[k]]).count("1") ** 0.5)) for k in codes}

        # responses
        v = [1 - 2 * ((config.scramble >> q) & 1) for q in range(16)]
        b = {}
        for k in codes:
            c = [(-1) ** bin(k & int(f"{q:04b}"[::-1], 2)).count("1") for q in range(16)]
            gw = [((h[8 * shift[k] + w][0] * gain[k]) >> 8, (h[8 * shift[k] + w][1] * gain[k]) >> 8)
                  for w in range(8)]
            b[k] = []
            for t in range(23):
                total = [0, 0]
                for w in range(8):
                    if 0 <= t - w < 16:
                        total[0] += c[t - w] * v[t - w] * gw[w][0]
                        total[1] += c[t - w] * v[t - w] * gw[w][1]
                b[k].append((clamp(total[0] >> 2, 16), clamp(total[1] >> 2, 16)))

        # cross-correlation and reciprocals
        r0, r1, mant, sh = {}, {}, {}, {}
        for k in codes:
            for j in codes:
                total = cx_sum([cx_mul(cx_conj(b[k][t]), b[j][t]) for t in range(23)])
                r0[k, j] = (clamp(total[0] >> 10, 16), clamp(total[1] >> 10, 16))
                total = cx_sum([cx_mul(cx_conj(b[k][t + 16]), b[j][t]) for t in range(7)])
                r1[k, j] = (clamp(total[0] >> 10, 16), clamp(total[1] >> 10, 16))
        for k in codes:
            rho = max(r0[k, k][0], 32)
            length = rho.bit_length()
            sh[k] = length - 6
            mant[k] = min(32767, (1 << (length + 14)) // rho)

        def scaled(value, k):
            z = (clamp(value[0] >> sh[k], 16), clamp(value[1] >> sh[k], 16))
            return ((z[0] * mant[k]) >> 22, (z[1] * mant[k]) >> 22)

        def chip0(n):
            return 16 * n if n < 22 else 496 + 16 * (n - 22)

        # pass 1
        x0 = {}
        for n in range(44):
            for k in codes:
                y = cx_sum([cx_mul(cx_conj(b[k][t]), r[chip0(n) + t]) for t in range(23)])
                value = scaled(y, k)
                x0[n, k] = (clamp(value[0], 8), clamp(value[1], 8))

        def d(x):
            if abs(x[0]) >= abs(x[1]):
                return (1, 0) if x[0] >= 0 else (-1, 0)
            return (0, 1) if x[1] >= 0 else (0, -1)

        # pass 2
        length = -(-44 // config.lanes)
        x = {}
        for n in range(44):
            for k in codes:
                terms = [cx_mul(r0[k, j], d(x0[n, j])) for j in codes if j != k]
                if n not in (0, 22):
                    own = n % length != 0
                    terms += [cx_mul(cx_conj(r1[j, k]), d(x[n - 1, j] if own else x0[n - 1, j]))
                              for j in codes]
                if n not in (21, 43):
                    terms += [cx_mul(r1[k, j], d(x0[n + 1, j])) for j in codes]
                total = cx_sum(terms)
                value = scaled((256 * total[0], 256 * total[1]), k)
                x[n, k] = (x0[n, k][0] - value[0], x0[n, k][1] - value[1])

        outputs.append(dict(codes=codes, b=b, r0=r0, r1=r1, mant=mant, sh=sh, x0=x0, x=x))
    return h, status, outputs


@pytest.mark.parametrize("name, lanes", [("full16a", 4), ("codes8", 3), ("codes2", 6)])
def test_model_matches_scalar_arithmetic(name, lanes):
    spec = next(spec for spec in make_cases.CASES if spec.name == name)
    rng = np.random.RandomState(spec.seed)
    midamble = gen.random_midamble(rng)
    scramble = int(rng.randint(1 << 16))
    sent = gen.transmit(rng, spec.sent, spec.amplitude, gen.random_channel(rng),
                        gen.sigma_for(spec.snr_db, spec.amplitude), midamble, scramble)
    config = jd.SlotConfig(midamble=midamble, scramble=scramble, maps=spec.maps,
                           code_mask=spec.code_mask, lanes=lanes)
    model = jd.run_slot(sent.samples, config)
    h, status, outputs = scalar_slot(sent.samples, config)

    assert [tuple(v) for v in model.estimate.tolist()] == h
    assert model.status()[:3] == status
    for hyp, ref in zip(model.hypotheses, outputs):
        assert jd.bits_of(hyp.allocation.codes) == ref["codes"]
        for k in ref["codes"]:
            assert [tuple(v) for v in hyp.response[k].tolist()] == ref["b"][k]
            assert (int(hyp.mant[k]), int(hyp.shift[k])) == (ref["mant"][k], ref["sh"][k])
            for j in ref["codes"]:
                assert tuple(hyp.r0[k, j]) == ref["r0"][k, j]
                assert tuple(hyp.r1[k, j]) == ref["r1"][k, j]
            for n in range(jd.BLOCKS):
                assert tuple(hyp.x0[n, k]) == ref["x0"][n, k]
                assert tuple(hyp.x[n, k]) == ref["x"][n, k], (n, k)
