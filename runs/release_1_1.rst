Release 1.1: sign-off of revisions 0 to 3 from a clean checkout
================================================================

``make signoff`` (without ``--record``, so that the record check compares
each configuration's figures with ``runs/signoff.csv``) in a fresh clone
of commit cc382af beside the project's folder, with no build folder and
an environment holding only an empty HOME, PATH, PDK_ROOT, PDK, FLOW_HOME
and TMPDIR. It rebuilt every stage of revision 0 from the RTL to GDS and
hand-off views, then each revision's patched sources and synthesis,
revisions 1 and 2 as patches of the routed database and revision 3 as
the metal-only stage on revision 0's, with their GDS and views. It then
ran the sign-off command on ``signoff/bauchi_jd.toml`` and the three
revisions' configurations one after another, and the project's own
checks on all four. It started at 21:34 on 2026-12-22 and ended at 00:00
on 2026-12-23 (2 h 26 min).

==================================  ==============  ==========
step                                time            duration
==================================  ==============  ==========
builds: revisions 0 to 3            21:34 to 21:51  17 min
sign-off command, revision 0        21:51 to 22:22  31 min
sign-off command, revision 1        22:22 to 22:54  32 min
sign-off command, revision 2        22:54 to 23:25  31 min
sign-off command, revision 3        23:25 to 23:59  33 min
own checks on the four              23:59 to 00:00  1 min
==================================  ==============  ==========

The DRC check took 31 to 33 minutes of each sign-off run (1,868 s on
revision 0), against about an hour in release_1.

The verdicts::

    SIGNOFF PASS bauchi_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco3: 31 passed; not applicable: rebuilt, levels, faults
    record: 16 of 16 items passed (rev. 0), 17 of 17 (rev. 1), 17 of 17 (rev. 2), 16 of 16 (rev. 3)
    scan-shift: 17 passed, 0 failed        (each of the four)
    four-state: 9 passed, 0 failed         (each of the four)
    clock-report: 4 passed, 0 failed, 0 skipped   (each of the four)
    signoff: own checks and sign-off command, exit 0

The floorplan check of revision 0 passed in the same run (46.05%
starting utilization, 172 ports on their sides, 8 chains). The record
check passed for all four, so every figure below equals the committed
one in ``runs/signoff.csv`` within the command's tolerance. Revision 3's
figures there were recorded once, from its first passing run (eco3), and
this run is the first that compares them.

==================================  ============  ============  ============  ============
figure (sign-off command)           revision 0    revision 1    revision 2    revision 3
==================================  ============  ============  ============  ============
setup slack, func, ss               +0.674 ns     +0.215 ns     +0.215 ns     +0.675 ns
clk_fabric worst setup slack, ss    +4.160 ns     +4.160 ns     +4.160 ns     +4.160 ns
held request paths, ss              +1.649 ns     +1.649 ns     +1.662 ns     +1.189 ns
hold slack, ff                      +0.115 ns     +0.115 ns     +0.115 ns     +0.115 ns
power (workload, typical)           113.16 mW     113.17 mW     113.19 mW     113.16 mW
static IR drop                      0.60%         0.60%         0.60%         0.60%
cell area (placed cells)            825,830 um2   826,299 um2   827,591 um2   825,830 um2
synthesized cells                   47,392        46,968        47,558        47,196
timed endpoints                     74,346        74,346        74,364        74,346
cells added / removed / moved       none          87 / 28 / 0   284 / 30 / 0  0 / 0 / 0
nets routed again                   none          174           640           30
frozen items (against revision 0)   not listed    7 of 7        7 of 7        8 of 8
DRC, antennas, router markers       0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
slot latency, 16 codes (bench)      24,308        24,308        24,308        24,308
==================================  ============  ============  ============  ============

The clk_fabric row is the slack of the first path of the clk_fabric group
in each run's ``timing/func/ss_100C_1v60/setup.rpt``. The held request
row is the first path of the path delay group there: the held address
field on clk_fabric to u_csr.rsp_rdata[6], under its maximum delay of one
core period. In revision 3 it runs through net21272 of the index tree,
which a spare gate taps and which was routed again whole. The slew at
that net's driver (rebuffer21280, buf_2) rises from 0.36 to 0.70 ns, and
the path loses 0.46 ns against revision 0 while keeping 1.19 ns.
Revision 3's frozen items are the base layers, clock trees, ports, pins,
pin order, outline, via4 and met5, each with 0 changes.

The own checks' clock report gives clk_core 4.269 / 4.533 / 0.649 ns
(mean, latest, skew) at ss and 1.654 / 1.722 / 0.208 ns at ff on
revision 3's extraction, and 4.270 / 4.546 / 0.662 and 1.654 / 1.728 /
0.214 ns on revision 2's, as in the integration notes. On revision 0 it
reads the finish stage's own extraction (4.131 / 4.353 / 0.547 ns at ss),
which the integration notes explain.

Revision 3's metal-only stage in this run wrote the same spare map,
checks and new-path report as the working checkout's build, with no line
different, and the figures of run eco3: 15 spares bound, 0 cells added, 0 antenna violations, 0 routing rule markers, and the new
paths at least +3.049 ns of setup at ss (to rsp_error) and +0.477 ns of
hold at ff (to rsp_rdata[1]). The mask comparison of a later commit
(``make eco3-masks``) ran on this run's GDS streams of revisions 0 and 3
and found them equal on every layer up to li1 and on via4 and met5 (run
eco3, section Masks).

After make signoff, ``make eco-equiv`` ran in the same clone and build
folder for each revision (the equivalence checker on the routed netlist
against the patched RTL):

==========  ==========  ==========
revision    verdict     duration
==========  ==========  ==========
3           EQUIVALENT  15 s
1           EQUIVALENT  15 s
2           EQUIVALENT  14 s
==========  ==========  ==========

Each proof holds scan_en at 0, leaves an X of the RTL free and does not
pair registers one to one. The proof of revision 3 drops its 462,951
fill and tap cells and lets off its 54 antenna diodes, which only load a
net. The checker's verdict lines stand in the tools' notes (section
Equivalence verdicts of release 1.1).

``make sram-margin`` also ran on the same build, on the finish stage's
SPEF and on the sign-off command's slow SPEF of revision 0, and gave run
sram_margin's figures to the last digit shown there: worst read slack
+4.477 and +4.520 ns at the SDC's derate, the last passing derate 10.529
and 10.454, and a macro read time of 5.00 and 5.05 ns from the falling
edge, with dout1[31] of g_mem[4] the limit in both.

Not covered
-----------

- The check rtl proves each netlist against its RTL but leaves 422 of
  41,496 compare points to 20,000 random cycles, with scan_en at 0.
- One mutant survives in each configuration (bit 1 of lane 2's
  next-block index in jd_seq).
- The SRAM has only a typical 25 C view, so SRAM paths, power and IR
  drop are estimates.
- Metal density is not checked by the sign-off command ("density was not
  checked"), and the block has no metal fill. The kit's density deck ran
  on this run's GDS streams after the tag (run density).
- Nets with a non-default rule (the clock trees) are held to the LEF's
  spacing at sign-off, not to the rule's. The rule's spacing was checked
  on this run's DEFs after the tag (run ndr_spacing).
- ECO 2 alone on revision 0 has tested sources but no layout, and
  revision 3's change is not carried into revisions 1 and 2.
