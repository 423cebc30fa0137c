import os
import re

import numpy as np

import jd_model as jd

REGS_END = "FFFFFFFFFFFF"
BEATS_END = "FFFFFF"
MAP_ADDRESS = jd.MEM_BASE + jd.MEM_STRIDE * 3 + 4 * jd.MAP_BASE


def sample_word(value):
    return ((int(value[1]) & 0xFFF) << 12) | (int(value[0]) & 0xFFF)


def beat_word(hyp, code, sym, soft_i, soft_q):
    return (hyp << 22) | (code << 18) | (sym << 12) | ((soft_i & 0x3F) << 6) | (soft_q & 0x3F)


def lines(words, digits):
    return "".join(f"{word:0{digits}X}\n" for word in words)


def case_files(result, info):
    """Text of every file of a case, by file name."""
    files = {}
    writes = [(address << 32) | data for address, data in result.config.register_writes()]
    files["regs.hex"] = lines(writes, 12) + REGS_END + "\n"
    files["samples.hex"] = lines([sample_word(value) for value in result.samples], 6)
    files["beats.hex"] = lines([beat_word(*beat) for beat in result.beats()], 6) + BEATS_END + "\n"
    files["status.hex"] = lines(result.status(), 8)
    words, masks = result.memories()
    for name in jd.MEMORIES:
        files[f"mem_{name}.hex"] = lines(words[name], 8)
        files[f"mask_{name}.hex"] = lines(masks[name], 8)
    files["info.txt"] = "".join(line + "\n" for line in info)
    return files


def write_case(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(directory):
    """Configuration and samples of a case, as the testbench applies them."""
    registers = {}
    maps = [[0] * jd.SHIFTS for _ in range(2)]
    with open(os.path.join(directory, "regs.hex")) as handle:
        entries = handle.read().split()
    assert entries[-1] == REGS_END
    for entry in entries[:-1]:
        address, data = int(entry[:4], 16), int(entry[4:], 16)
        index = (address - MAP_ADDRESS) // 4
        if address >= jd.MEM_BASE and 0 <= index < 2 * jd.SHIFTS:
            maps[index // jd.SHIFTS][index % jd.SHIFTS] = data
        else:
            registers[address] = data
    assert registers[jd.REG_CTRL] & 1

    midamble = 0
    for i, address in enumerate(jd.REG_MIDAMBLE):
        midamble |= registers.get(address, 0) << (32 * i)
    with open(os.path.join(directory, "info.txt")) as handle:
        lanes = int(re.search(r"NUM_LANES = (\d+)", handle.read()).group(1))
    config = jd.SlotConfig(midamble=midamble,
                           scramble=registers.get(jd.REG_SCRAMBLE, 0) & 0xFFFF,
                           maps=(tuple(maps[0]), tuple(maps[1])),
                           scale=registers.get(jd.REG_SHIFT_TEST, 8) & 0xFF,
                           code_mask=registers.get(jd.REG_CODE_MASK, 0xFFFF) & 0xFFFF,
                           lanes=lanes)

    samples = np.zeros((jd.CHIPS, 2), dtype=np.int64)
    for c, word in enumerate(read_words(os.path.join(directory, "samples.hex"))):
        samples[c] = [word & 0xFFF, (word >> 12) & 0xFFF]
    samples = np.where(samples >= 2048, samples - 4096, samples)
    return config, samples
