Release 1.0: sign-off of revision 0 and both revisions from a clean checkout
============================================================================

``make signoff`` (without ``--record``, so that the record check compares
each configuration's figures with ``runs/signoff.csv``) in a fresh clone
of commit 9f3f247, beside the project's folder, with an empty HOME and no
build folder. It rebuilt every stage of revision 0 from the RTL to GDS and
hand-off views, then each revision's patched sources, synthesis, database
patch, GDS and views, ran the sign-off command on
``signoff/bauchi_jd.toml``, ``bauchi_jd_eco1.toml`` and
``bauchi_jd_eco2.toml`` one after another, and then the project's own
checks on each of the three. It started at 04:50 and ended at 08:26 on
2026-12-22 (3 h 36 min).

==================================  ==============  ==========
step                                time            duration
==================================  ==============  ==========
builds: revision 0, 1 and 2         04:50 to 05:18  28 min
sign-off command, revision 0        05:18 to 06:18  60 min
sign-off command, revision 1        06:18 to 07:17  59 min
sign-off command, revision 2        07:18 to 08:24  66 min
own checks on the three             08:24 to 08:26  2 min
==================================  ==============  ==========

Each sign-off run spent about an hour in its DRC check (3,601 s of
revision 0's run). The whole run took 3.6 hours where signoff_5 took 100
minutes on the earlier machine.

The verdicts::

    SIGNOFF PASS bauchi_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco2: 31 passed; not applicable: rebuilt, levels, faults
    record: 16 of 16 items passed (rev. 0), 17 of 17 (rev. 1), 17 of 17 (rev. 2)
    scan-shift: 17 passed, 0 failed        (each of the three)
    four-state: 9 passed, 0 failed         (each of the three)
    clock-report: 4 passed, 0 failed, 0 skipped   (each of the three)
    signoff: own checks and sign-off command, exit 0

The record check passed for all three, so every figure below equals the
committed one in ``runs/signoff.csv`` within the command's tolerance.

==================================  ============  ============  ============
figure (sign-off command)           revision 0    revision 1    revision 2
==================================  ============  ============  ============
setup slack, func, ss               +0.674 ns     +0.215 ns     +0.215 ns
clk_fabric worst setup slack, ss    +4.160 ns     +4.160 ns     +4.160 ns
hold slack, ff                      +0.115 ns     +0.115 ns     +0.115 ns
power (workload, typical)           113.16 mW     113.17 mW     113.19 mW
cell area (placed cells)            825,830 um2   826,300 um2   827,590 um2
synthesized cells                   47,392        46,968        47,558
timed endpoints                     74,346        74,346        74,364
cells added or moved (max 400)      none          87            284
frozen items (against revision 0)   not listed    7 of 7        7 of 7
slot latency, 16 codes (bench)      24,308        24,308        24,308
==================================  ============  ============  ============

The clk_fabric row is the slack of the first path of the clk_fabric group
in each run's ``timing/func/ss_100C_1v60/setup.rpt`` (from ahb_hready to
u_ahb_slave.hreadyout). The own checks' clock report on revision 2 gives
clk_core 4.270 / 4.546 / 0.662 ns (mean, latest, skew) at ss and
1.654 / 1.728 / 0.214 ns at ff, as in the integration notes.

Attempts before this run
------------------------

- A run of the same commit on the earlier machine gave SIGNOFF PASS for
  revision 0 and revision 1 and was then cut off when the machine was shut
  down, before revision 2's sign-off and the own checks ended. Nothing of
  it is used here.
- The first attempt on this machine stopped after 6 minutes, at the
  model tests of revision 1's patched sources: the machine's Python had
  no pytest ("No module named pytest"). NumPy and pytest were installed
  with pip, as ``.ci/run`` does, and the run above was started from a new
  clone.

Not covered
-----------

- The check rtl proves each netlist against its RTL but leaves 422 of
  about 41,500 compare points to 20,000 random cycles, and it compares
  with scan_en held at 0; the own scan-shift check shifts patterns through
  every chain of each revision.
- Figures on SRAM paths rest on the macro's typical-only view and are
  estimates; the read paths meet setup up to a read time of 5.0 ns after
  the falling edge (run sram_margin), below the family's 100 C figures.
- Metal density was not checked ("density was not checked" in the DRC
  check); the block has no fill beyond the fill cells.
- One mutant survives, as in every earlier run: bit 1 inverted in the
  next block index of jd_seq (``first_block(3'(l)) + 6'(step)``, in the
  logic of u_jd_engine.u_seq.next_half); the mutants check passes with it.
- The router moved wires of a few clock and scan-enable tree nets in each
  revision while their cells stayed in place (design review, row C5); the
  frozen check passed.
- No layout of ECO 2 alone on revision 0 was built; its sources, model
  tests and bench pass in ``make eco2-alone-bench``.
