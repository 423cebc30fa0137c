Sign-off of revision 0 and both revisions from a clean checkout
===============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
f38cfa6, with an empty HOME and an empty build folder. It rebuilt every
stage of revision 0, then each revision's patched sources, synthesis,
database patch, GDS and views, ran the sign-off command on
``signoff/bauchi_jd.toml``, ``bauchi_jd_eco1.toml`` and
``bauchi_jd_eco2.toml`` one after another, and then the project's own
checks on each of the three. It started at 23:16 and ended at 00:56 on
2026-12-21 and 22.

The verdicts::

    SIGNOFF PASS bauchi_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bauchi_jd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bauchi_jd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    scan-shift: 17 passed, 0 failed        (each of the three)
    four-state: 9 passed, 0 failed         (each of the three)
    clock-report: 4 passed, 0 failed, 0 skipped   (each of the three)
    signoff: own checks and sign-off command, exit 0

With ``--record`` the record check writes the figures instead of comparing
them. The rewritten ``runs/signoff.csv`` equals the committed one for
revision 0 (signoff_4) and revision 2 (the separate run below), so the
rebuilt layouts gave the same figures.

=================================  ============  ============  ============
figure                             revision 0    revision 1    revision 2
=================================  ============  ============  ============
setup slack, func, ss              +0.674 ns     +0.204 ns     +0.204 ns
hold slack, ff                     +0.115 ns     +0.115 ns     +0.115 ns
power (workload, typical)          113.16 mW     113.17 mW     113.20 mW
cell area (placed cells)           0.8258 mm2    0.8263 mm2    0.8280 mm2
cells added or moved (max 400)     none          88            371
frozen items (against revision 0)  not listed    7 of 7        7 of 7
=================================  ============  ============  ============

The worst setup path of both revisions is ECO 1's rounding, from
u_sb_out.stage_re[0] through the kept carry chain and the new quantizer
logic into the soft-bit FIFO (fifo_data[0][6]). Revision 1 removes 28
cells of the old quantizer, and revision 2 another 6 cells and adds the
three PEAK_RANGE flops on chain 3 (1937 flops), all of them listed as the
``[frozen]`` exceptions. The clock trees, the placement of every other
cell, the ports and pins and the outline are unchanged against revision 0.

Earlier runs
------------

- Revision 2 alone, from the working tree with the same sources
  (``signoff run signoff/bauchi_jd_eco2.toml --record``): SIGNOFF PASS,
  30 passed, setup slack +0.204 ns, 371 cells added or moved, in
  30 minutes.
- The first ``make signoff`` of this kind gave exit 0 without running the
  sign-off command: per-configuration rules were written as a pattern
  rule for phony targets, which make does not apply, and it printed
  "Nothing to be done for 'signoff-run-bauchi_jd'". The target now runs
  the configurations in a plain loop.
- A clone outside the project's folder was stopped after its lock check
  reported that it had nothing to compare, and this run was made from a
  clone beside the project.

Not covered
-----------

- The check rtl proves each netlist against its RTL but leaves 422 of
  about 41,500 compare points to 20,000 random cycles. The separate proof
  of each revision (``make eco-equiv``) was EQUIVALENT with scan_en held
  at 0.
- Figures on SRAM paths rest on the macro's typical-only view and are
  estimates. Metal density is not checked by the configuration.
