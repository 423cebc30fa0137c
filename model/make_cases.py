import argparse
import os
import re
from dataclasses import dataclass

import numpy as np

import case_files
import jd_model as jd
import slot_gen as gen

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TOP_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bauchi_jd.sv")


def rtl_lanes():
    """NUM_LANES as the top's parameter default sets it, so the cases follow the RTL."""
    with open(TOP_RTL) as source:
        found = re.search(r"parameter\s+int\s+NUM_LANES\s*=\s*(\d+)", source.read())
    if not found:
        raise SystemExit("NUM_LANES not found in " + TOP_RTL)
    return int(found.group(1))


def on_shifts(shifts):
    """Default allocation restricted to some shifts."""
    return [1 << s if s in shifts else 0 for s in range(jd.SHIFTS)]


def ue_map(entries):
    code_map = [0] * jd.SHIFTS
    for s, codes in entries.items():
        code_map[s] = sum(1 << k for k in codes)
    return code_map


# CASE SET

@dataclass
class CaseSpec:
    name: str
    title: str
    seed: int
    sent: list               # map of the allocation on the air
    maps: tuple              # maps written for hypotheses 0 and 1
    code_mask: int
    amplitude: float
    snr_db: float
    active: int              # expected active shifts
    codes: tuple             # expected code sets of hypotheses 0 and 1
    scale: int = 8           # SHIFT_TEST.SCALE
    paths: tuple = None      # delays of two equal paths, else a random channel
    tie: int = None          # window whose energy must equal the threshold


UE_FULL_A = ue_map({0: (0, 1, 2, 3), 1: (4, 5), 2: (6, 7), 3: (8,), 4: (9,), 5: (10,),
                    6: (11,), 7: (12,), 8: (13,), 9: (14,), 10: (15,)})
UE_FULL_B = ue_map({12: (0, 1, 2, 3), 13: (4, 5, 6, 7), 14: (8, 9, 10, 11), 15: (12, 13, 14, 15)})
UE_TWO = ue_map({2: (7,), 13: (1,), 5: (4, 5, 6, 7)})
EIGHT_SHIFTS = (1, 2, 4, 6, 9, 11, 13, 14)
UE_EIGHT = ue_map({0: (1,), 1: (0, 3, 5, 7), 4: (8, 12), 6: (5, 8), 9: (10,), 13: (15,)})
UE_ROTATED = ue_map({s: ((s + 5) % jd.CODES,) for s in range(jd.SHIFTS)})
AIR_SIX = ue_map({0: (0, 1, 2, 3), 3: (4,), 6: (5, 6), 9: (7,), 12: (8, 9, 10), 14: (11,)})


def with_spare_bits(code_map, h):
    """Map words with bits 31:16 set, which the block must ignore."""
    return [word | ((0xA500 | (16 * h + s)) << 16) for s, word in enumerate(code_map)]


CASES = (
    CaseSpec("full16a", "16 codes in both hypotheses, full code mask", 101,
             list(gen.DEFAULT_MAP), (gen.DEFAULT_MAP, UE_FULL_A), 0xFFFF, 128.0, 15.0,
             0xFFFF, (0xFFFF, 0xFFFF)),
    CaseSpec("full16b", "16 codes in both hypotheses, full code mask, second slot", 102,
             list(gen.DEFAULT_MAP), (gen.DEFAULT_MAP, UE_FULL_B), 0xFFFF, 128.0, 12.0,
             0xFFFF, (0xFFFF, 0xFFFF)),
    CaseSpec("codes1", "one code in each hypothesis", 103,
             on_shifts((9,)), (gen.DEFAULT_MAP, ue_map({9: (2,), 3: (8,)})), 0xFFFF, 256.0, 20.0,
             1 << 9, (1 << 9, 1 << 2)),
    CaseSpec("codes2", "two codes in each hypothesis, different per hypothesis", 104,
             ue_map({2: (7,), 13: (1,)}), (gen.DEFAULT_MAP, UE_TWO), 0xFFFF, 256.0, 20.0,
             (1 << 2) | (1 << 13), ((1 << 2) | (1 << 13), (1 << 7) | (1 << 1))),
    CaseSpec("nocode", "no code in hypothesis 1, code mask 0x00FF", 105,
             on_shifts((0, 2, 3, 5, 8, 10, 12, 15)),
             (gen.DEFAULT_MAP, ue_map({1: (0, 1), 6: (4, 5, 6, 7), 9: (8,), 14: (12, 13, 14, 15)})),
             0x00FF, 181.0, 15.0, 0x952D, (0x952D, 0x0000)),
    CaseSpec("emptymask", "two codes in each hypothesis, empty code mask", 106,
             ue_map({2: (7,), 13: (1,)}), (gen.DEFAULT_MAP, UE_TWO), 0x0000, 256.0, 20.0,
             (1 << 2) | (1 << 13), ((1 << 2) | (1 << 13), (1 << 7) | (1 << 1))),
    CaseSpec("codes8", "8 codes in each hypothesis, code mask 0x0F0F, spare map bits set", 107,
             on_shifts(EIGHT_SHIFTS),
             (with_spare_bits(gen.DEFAULT_MAP, 0), with_spare_bits(UE_EIGHT, 1)),
             0x0F0F, 181.0, 15.0, 0x6A56, (0x6A56, 0x95A9)),
    CaseSpec("weak16", "16 codes at amplitude 12 over two equal paths at delays 0 and 7", 108,
             list(gen.DEFAULT_MAP), (gen.DEFAULT_MAP, UE_ROTATED), 0xFFFF, 12.0, 20.0,
             0xFFFF, (0xFFFF, 0xFFFF), paths=(0, 7)),
    CaseSpec("threshold", "energy of window 14 equal to the threshold at SCALE 17", 185,
             AIR_SIX, (gen.DEFAULT_MAP, AIR_SIX), 0xFFFF, 32.0, 20.0,
             0x1249, (0x1249, 0x07FF), scale=17, tie=14),
)


# BUILD

def describe_channel(channel):
    taps = [f"{d}: {channel[d].real:+.3f}{channel[d].imag:+.3f}j"
            for d in range(jd.WINDOW) if abs(channel[d]) > 0]
    return ", ".join(taps)


def code_list(mask):
    return " ".join(str(k) for k in jd.bits_of(mask)) or "none"


def build_case(spec, lanes):
    rng = np.random.RandomState(spec.seed)
    midamble = gen.random_midamble(rng)
    scramble = int(rng.randint(1 << 16))
    channel = gen.random_channel(rng)
    if spec.paths:
        channel = gen.two_path_channel(*spec.paths)
    sigma = gen.sigma_for(spec.snr_db, spec.amplitude)
    sent = gen.transmit(rng, spec.sent, spec.amplitude, channel, sigma, midamble, scramble)

    config = jd.SlotConfig(midamble=midamble, scramble=scramble,
                           maps=(tuple(spec.maps[0]), tuple(spec.maps[1])),
                           scale=spec.scale, code_mask=spec.code_mask, lanes=lanes)
    result = jd.run_slot(sent.samples, config)
    codes = tuple(hyp.allocation.codes for hyp in result.hypotheses)
    if result.shifts.active != spec.active or codes != spec.codes:
        raise RuntimeError(f"{spec.name}: active shifts {result.shifts.active:#06x}, "
                           f"codes {codes[0]:#06x} {codes[1]:#06x} are not the intended ones")
    if spec.tie is not None and result.shifts.energy[spec.tie] != result.shifts.threshold:
        raise RuntimeError(f"{spec.name}: energy {result.shifts.energy[spec.tie]} of window {spec.tie} "
                           f"is not the threshold {result.shifts.threshold}")

    info = [f"{spec.name}: {spec.title}",
            f"Generated by model/make_cases.py with seed {spec.seed} for NUM_LANES = {lanes}.",
            f"Sent: codes {code_list(sent.codes)} at amplitude {spec.amplitude:g} per code, "
            f"midamble of each shift at sqrt(M) times that.",
            f"Channel (delay: tap): {describe_channel(channel)}",
            f"Noise: {spec.snr_db:g} dB symbol SNR per code, sigma {sigma:.1f} per part.",
            f"MIDAMBLE {midamble:032X}, SCRAMBLE {scramble:04X}, "
            f"CODE_MASK {spec.code_mask:04X}, SHIFT_TEST {spec.scale:02X}.",
            f"Active shifts {result.shifts.active:04X}, E_max {result.shifts.energy_max}, "
            f"N {result.shifts.noise}."]
    if spec.tie is not None:
        info.append(f"Energy of window {spec.tie} equal to the threshold, {result.shifts.threshold}.")
    summary = []
    for h, hyp in enumerate(result.hypotheses):
        first, final, total = gen.symbol_errors(hyp, sent)
        line = f"Hypothesis {h}: codes {code_list(hyp.allocation.codes)}; "
        if total:
            line += f"symbol errors on sent codes: pass 1 {first}, pass 2 {final} of {total}."
        else:
            line += "none of them is sent."
        info.append(line)
        summary.append(line)
    return case_files.case_files(result, info), summary


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of bauchi_jd.")
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("--out", default=CASES_DIR)
    arguments = parser.parse_args()
    if arguments.lanes is None:
        arguments.lanes = rtl_lanes()

    for spec in CASES:
        files, summary = build_case(spec, arguments.lanes)
        case_files.write_case(os.path.join(arguments.out, spec.name), files)
        print(spec.name)
        for line in summary:
            print("  " + line)


if __name__ == "__main__":
    main()
