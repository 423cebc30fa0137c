Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of commit c42ef11, with an empty HOME
and an empty build folder. It rebuilt every stage (kit views, synthesis,
floorplan, power grid, placement, clock trees, routing, finish, GDS and
the hand-off views), ran the whole sign-off command in func and shift at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and then the project's own
checks. It took 74 minutes. The sign-off command's last check, the kit's
DRC deck, ended 68 minutes after the command started, and the flow
stages, GDS and views took most of the rest. The only change from signoff_3 is the removal of
the stale npc.2 row from signoff/pending.

The verdict::

    PASS  drc          3 of 3 items passed, 4076 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bauchi_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-shift: 17 passed, 0 failed
    four-state: 9 passed, 0 failed
    clock-report: 4 passed, 0 failed, 0 skipped
    signoff: own checks and sign-off command, exit 0

The record check compared 16 figures with runs/signoff.csv from
signoff_3, and all lay within 2%. The figures are the same as signoff_3's
to the last digit, since the rebuilt layout is the same.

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
DRC, router and antenna faults   0, 0 and 0
LVS                              10 of 10 items
===============================  =====================================

Not applicable: frozen (nothing is frozen before an ECO), rebuilt (no
view is committed), levels (the block has no hardened partition) and
faults (no planted fault is configured). The block is one level, so the
flat timing across a hierarchy does not apply.

Clock report on the extraction
------------------------------

The clock report in this run still used placement-estimated wires
(clk_core skew 0.113 ns at the slow corner). Commit 58b7d9c makes it read
the finish stage's SPEF files. Run again on the same clean build with
that script, it passed 4 of 4::

    clock      corner  flops      min     mean      max     skew   ports    spread   limit  check
    clk_core   slow    13535    3.806    4.131    4.353    0.547      80    -0.197   0.500  PASS
    clk_core   fast    13535    1.452    1.561    1.605    0.153      80    -0.050   0.500  PASS
    clk_fabric slow      119    1.013    1.026    1.045    0.032      96    +0.019   0.385  PASS
    clk_fabric fast      119    0.398    0.405    0.414    0.016      96    +0.010   0.385  PASS

Notes that limit what the run shows:

- Paths and power that touch the SRAM rest on its typical view alone, so
  they are estimates.
- The SRAMs are black boxes in DRC and LVS, and metal density was not
  checked.
- The rtl check proved 41,074 of 41,496 compare points and rests on
  20,000 random cycles for the other 422.
- The surviving mutant (bit 1 of lane 2's next-block index in jd_seq)
  cannot change an output, as signoff_2.rst shows, but no proof of that
  finished.
- The size check is held to the locked 72,000 cells, not to the
  requirements' 36,000 (signoff/pending, row locked_cells).
- Commit 7ba273e changes only how the NPC pair search fails on a missing
  layout or unit. The finish stage run again with it wrote the same DEF.
