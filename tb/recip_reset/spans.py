"""Summarises the SPAN lines of recip_reset_tb's runs with tb/recip_reset/spans.sv appended.

usage: python3 tb/recip_reset/spans.py WORK

For each run +hyp=H it prints, in clk_core edges after the edge that takes smp_sof, the reciprocal writes of
hypothesis H that the slots reached, the resets, and the resets that fall in the cycle of such a write (a write
printed at edge E is held in the cycle that ends at E, and a reset printed at edge R falls in the cycle that ends
at R + 1, whose write it cancels, so that write is placed by the first write and the step). Hypothesis 0's writes
are complete in the slots of +hyp=1, which are reset later.
"""
import re
import sys

LINE = re.compile(r"^SPAN (sof|reset|write [01]) (\d+)$")


def slots(path):
    """The slots of one run: [(writes by hypothesis, reset offset)], offsets from the edge of smp_sof."""
    found = []
    sof = None
    writes = {0: [], 1: []}
    reset = None
    with open(path) as log:
        for text in log:
            if not text.startswith("SPAN"):
                continue
            match = LINE.match(text.strip())
            if not match:
                sys.exit(f"spans.py: unread line in {path}: {text.strip()}")
            kind, edge = match.group(1), int(match.group(2))
            if kind == "sof":
                if sof is not None:
                    found.append((writes, reset))
                sof, writes, reset = edge, {0: [], 1: []}, None
            elif sof is None:
                continue
            elif kind == "reset":
                reset = edge - sof
            else:
                writes[int(kind[-1])].append(edge - sof)
    if sof is not None:
        found.append((writes, reset))
    return found


def main():
    work = sys.argv[1]
    for hyp in (0, 1):
        runs = slots(f"{work}/hyp{hyp}.log")
        if not runs or any(reset is None for _, reset in runs):
            sys.exit(f"spans.py: run +hyp={hyp} has no slot or a slot without its reset")
        resets = [reset for _, reset in runs]
        firsts = sorted({writes[hyp][0] for writes, _ in runs if writes[hyp]})
        steps = sorted({b - a for writes, _ in runs for a, b in zip(writes[hyp], writes[hyp][1:])})
        if len(firsts) != 1 or len(steps) != 1:
            sys.exit(f"spans.py: run +hyp={hyp} has no single first write and step: {firsts}, {steps}")
        # The reset cancels the write of its own cycle, so that write is found from the first write and the step.
        hits = [reset for _, reset in runs if (reset + 1 - firsts[0]) % steps[0] == 0]
        print(f"+hyp={hyp}: {len(runs)} slots, resets after edges {min(resets)} to {max(resets)}")
        print(f"  first write of hypothesis {hyp} at edge {', '.join(map(str, firsts)) or 'none'}, steps {steps}")
        print(f"  resets in the cycle of a write of hypothesis {hyp}: {hits or 'none'}")
        if firsts:
            print(f"  resets begin {min(resets) + 1 - firsts[-1]} cycles after the first write")
    full = [writes[0] for writes, _ in slots(f"{work}/hyp1.log")]
    if full:
        print(f"hypothesis 0 in the slots of +hyp=1: {len(full[0])} writes, edges {full[0][0]} to {full[0][-1]}")


if __name__ == "__main__":
    main()
