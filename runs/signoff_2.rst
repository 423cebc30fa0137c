Second whole sign-off run
=========================

``signoff run signoff/bauchi_jd.toml --record`` on the layout after the
finish stage's antenna round and with the SRAMs streamed from their own
GDS (signoff_1.rst), in func and shift at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. It took 63 minutes, most of it the kit's DRC deck.

The verdict was SIGNOFF FAIL with 28 checks passed and one failed::

    FAIL  drc          3 of 4 items passed, 3804 s
            fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be
            manually merged if less than : 0.27um' at (1607.16, 926.36),
            (1766.02, 673.00), (3023.66, 197.46) in bauchi_jd

Every marker lies where an and2_0 abuts an o21ai_0 in a row (the cells
_062035_ and _059660_, _064840_ and _064833_, _068712_ and _068673_). The
flow pads only conb_1 against npc.2 before each legalisation. The
router's own checker does not know this rule, so it showed 0 markers.
The fix is an ECO on the routed database that opens one site between such
pairs where the row has a filler next to them, and routes the moved
cells' nets again. It is not written yet, and the markers stand in
signoff/pending.

===============================  =====================================
figure                           value
===============================  =====================================
setup slack, func, ss            +0.674 ns
setup slack, shift, ss           +1.649 ns
hold slack, ff (both modes)      +0.115 ns
hold slack, ss                   +0.353 ns
clock latency, skew (clk_core)   4.27 ns, 0.649 ns
port skew                        0.194 ns
clock slew                       103.5 ps
power (workload, typical)        113.2 mW, 60.3 mW of it the SRAMs
static drop                      10.9 mV, 0.60%
utilization                      50.8%
coverage                         99.0% of lines, 98.2% of branches
mutants                          29 of 30, 20 of 20 in control logic
slot latency                     24,308 cycles
router and antenna faults        0 and 0
LVS                              10 of 10 items
===============================  =====================================

Passed: lock, design, size, bench, coverage, structure, equiv,
crossings, mutants, grid, placement, gatesim, macros, antenna,
parasitics, electrical, slack, corners, power, constrained, exceptions,
clocks, sdc, ir, rtl, routing, lvs, goals. Not applicable: frozen,
rebuilt, levels, faults, record (the figures were written to
runs/signoff.csv).

Notes of the run that limit what it shows:

- Paths and power that touch the SRAM rest on its typical view alone, so
  they are estimates.
- The SRAMs are black boxes in DRC, and density was not checked.
- The rtl check proved 41,074 of 41,496 compare points and rests on
  20,000 random cycles for the other 422 (code_alloc.count_less_one
  among them).
- The one surviving mutant (a bit of lane 2's next-block index in
  jd_seq) cannot change any output: lane 2's first block is 30, and
  inverting bit 1 of 30 + step leaves every block at 22 or more. The
  tool's proof of that ran out of time.

The project's own checks on the same layout passed: scan shift through
all 8 chains (17 of 17), the four-state check (9 of 9) and the clock
report (4 of 4, wires from the placement estimate, not the extraction).
