import os

import numpy as np
import pytest

import case_files
import jd_model as jd
import make_cases

NAMES = [spec.name for spec in make_cases.CASES]
CHECKED = ["beats.hex", "status.hex"] + [f"{kind}_{name}.hex" for name in jd.MEMORIES
                                          for kind in ("mem", "mask")]


def committed(name):
    directory = os.path.join(make_cases.CASES_DIR, name)
    files = {}
    for file_name in sorted(os.listdir(directory)):
        with open(os.path.join(directory, file_name)) as handle:
            files[file_name] = handle.read()
    return files


@pytest.mark.parametrize("name", NAMES)
def test_case_matches_generator(name):
    spec = next(spec for spec in make_cases.CASES if spec.name == name)
    files = committed(name)
    lanes = case_files.read_case(os.path.join(make_cases.CASES_DIR, name))[0].lanes
    generated, _ = make_cases.build_case(spec, lanes)
    assert sorted(files) == sorted(generated)
    for file_name in generated:
        assert files[file_name] == generated[file_name], f"{name}/{file_name} differs"


@pytest.mark.parametrize("name", NAMES)
def test_case_results_follow_from_inputs(name):
    config, samples = case_files.read_case(os.path.join(make_cases.CASES_DIR, name))
    result = jd.run_slot(samples, config)
    expected = case_files.case_files(result, [])
    files = committed(name)
    for file_name in CHECKED:
        assert files[file_name] == expected[file_name], f"{name}/{file_name} differs"


def test_case_format():
    files = committed("codes8")
    regs = files["regs.hex"].split()
    assert regs[-1] == "FFFFFFFFFFFF" and regs[-2] == "000000000003"
    assert all(len(line) == 12 for line in regs)
    assert len(regs) == 1 + 3 + 4 + 32 + 1
    samples = files["samples.hex"].split()
    assert len(samples) == jd.CHIPS and all(len(line) == 6 for line in samples)
    beats = files["beats.hex"].split()
    assert beats[-1] == "FFFFFF" and len(beats) == 2 * 8 * jd.BLOCKS + 1
    assert len(files["status.hex"].split()) == 4
    for name in jd.MEMORIES:
        for kind in ("mem", "mask"):
            words = files[f"{kind}_{name}.hex"].split()
            assert len(words) == jd.MEM_WORDS and all(len(word) == 8 for word in words)
        values = [int(word, 16) for word in files[f"mem_{name}.hex"].split()]
        masks = [int(word, 16) for word in files[f"mask_{name}.hex"].split()]
        assert all(value & ~mask == 0 for value, mask in zip(values, masks))
    assert committed("emptymask")["beats.hex"] == "FFFFFF\n"


# CASE PROPERTIES

def case_result(name):
    config, samples = case_files.read_case(os.path.join(make_cases.CASES_DIR, name))
    return config, samples, jd.run_slot(samples, config)


def test_threshold_case_has_one_window_on_the_threshold():
    config, _, result = case_result("threshold")
    shifts = result.shifts
    ties = [s for s in range(jd.SHIFTS) if shifts.energy[s] == shifts.threshold]
    assert len(ties) == 1 and not (shifts.active >> ties[0]) & 1

    # a compare that took equality as active would change both code sets
    for h, hyp in enumerate(result.hypotheses):
        wider = jd.allocate(config.maps[h], shifts.active | (1 << ties[0]))
        assert wider.codes != hyp.allocation.codes


def test_weak_case_lowest_bit_of_the_matched_filter_reaches_the_estimates():
    config, samples, result = case_result("weak16")
    for hyp in result.hypotheses:
        codes = hyp.allocation.codes
        assert codes == 0xFFFF
        assert all(hyp.shift[k] == 0 for k in range(jd.CODES))

        # pass 1 and pass 2 again, with bit 0 of y inverted in one part
        equalizer = jd.BlockEqualizer(hyp.r0, hyp.r1, hyp.mant, hyp.shift, codes)
        for part in (0, 1):
            y = jd.matched_filter(samples, hyp.response)
            y[..., part] ^= 1
            x0 = jd.sat(np.stack([jd.scale(y[n], hyp.mant, hyp.shift) for n in range(jd.BLOCKS)]), 8)
            x = jd.pass2(x0, equalizer, config.lanes)
            changed = np.any(jd.sat(x, 8) != jd.sat(hyp.x, 8), axis=-1)
            assert changed.sum() >= 1


def test_weak_case_needs_the_next_symbol_term_in_every_block():
    config, _, result = case_result("weak16")
    for hyp in result.hypotheses:
        equalizer = jd.BlockEqualizer(hyp.r0, hyp.r1, hyp.mant, hyp.shift, hyp.allocation.codes)
        without = np.zeros_like(hyp.x0)
        for first, stop in jd.segments(config.lanes):
            for n in range(first, stop):
                previous = None
                if n not in (0, jd.HALF_BLOCKS):
                    previous = without[n - 1] if n > first else hyp.x0[n - 1]
                without[n] = equalizer.block(hyp.x0[n], previous, None)
        soft = np.stack(jd.soft_bits(hyp.x), axis=-1)
        soft_without = np.stack(jd.soft_bits(without), axis=-1)
        changed = np.any(soft != soft_without, axis=-1).sum(axis=1)
        for n in range(jd.BLOCKS):
            if n not in (jd.HALF_BLOCKS - 1, jd.BLOCKS - 1):
                assert changed[n] >= jd.CODES // 2, f"block {n}: {changed[n]} codes change without the next-symbol term"
