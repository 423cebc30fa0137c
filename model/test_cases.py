import os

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
