Release 1.2: sign-off of revisions 0 to 3 from a clean checkout
================================================================

``make signoff`` (without ``--record``, so that the record check compares
each configuration's figures with ``runs/signoff.csv``) in a fresh clone
of commit c7f8126 beside the project's folder, with no build folder and
an environment holding only an empty HOME, PATH, PDK_ROOT, PDK, FLOW_HOME
and TMPDIR. It rebuilt every stage of revision 0 from the RTL to GDS and
hand-off views, the clock schedule's tree among them, then each
revision's patched sources and synthesis, revisions 1 and 2 as patches of
the routed database and revision 3 as the metal-only stage on revision
0's, with their GDS and views. It then ran the sign-off command on
``signoff/bauchi_jd.toml`` and the three revisions' configurations one
after another, and the project's own checks on all four. It started at
08:15 and ended at 10:25 on 2026-12-23 (2 h 09 min), and returned 0.

==================================  ==============  ==========
step                                time            duration
==================================  ==============  ==========
builds: revisions 0 to 3            08:15 to 08:30  15 min
sign-off command, revision 0        08:30 to 08:56  25 min
sign-off command, revision 1        08:56 to 09:23  27 min
sign-off command, revision 2        09:23 to 09:53  30 min
sign-off command, revision 3        09:53 to 10:22  29 min
own checks on the four              10:22 to 10:25  3 min
==================================  ==============  ==========

The DRC check took 1,518, 1,640, 1,762 and 1,731 s of the four sign-off
runs.

The verdicts::

    SIGNOFF PASS bauchi_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bauchi_jd_eco3: 31 passed; not applicable: rebuilt, levels, faults
    record: 16 of 16 items passed (rev. 0), 17 of 17 (rev. 1), 17 of 17 (rev. 2), 16 of 16 (rev. 3)
    frozen: 7 of 7 items passed (rev. 1 and 2), 8 of 8 (rev. 3)
    scan-shift: 17 passed, 0 failed        (each of the four)
    four-state: 9 passed, 0 failed         (each of the four)
    clock-report: 4 passed, 0 failed, 0 skipped   (each of the four)
    ndr spacing: 0 places nearer than the rule on 80 rule nets, and 29 on tapered segments   (each of the four)
    signoff: own checks and sign-off command, exit 0

The floorplan check of revision 0 passed in the same run (46.05%
starting utilization, 172 ports on their sides and layers, 13,654 scan
flops in 8 chains). The record check passed for all four, so every
figure below equals the committed one in ``runs/signoff.csv`` within the
command's tolerance: those of revisions 0, 1 and 3 were recorded by run
signoff_6 and those of revision 2 by run signoff_6_eco2, and this run is
the first that compares them.

==================================  ============  ============  ============  ============
figure (sign-off command)           revision 0    revision 1    revision 2    revision 3
==================================  ============  ============  ============  ============
setup slack, func, ss               +0.916 ns     +0.279 ns     +0.279 ns     +0.916 ns
clk_fabric worst setup slack, ss    +4.331 ns     +4.331 ns     +4.331 ns     +4.331 ns
held request paths, ss              +1.886 ns     +1.886 ns     +1.824 ns     +1.379 ns
hold slack, ff                      +0.128 ns     +0.128 ns     +0.124 ns     +0.128 ns
clk_core flop skew, ss              0.296 ns      0.296 ns      0.297 ns      0.296 ns
clock-pin slew, tt                  138.6 ps      138.6 ps      144.2 ps      138.6 ps
clk_core insertion delay, ss        6.411 ns      6.411 ns      6.414 ns      6.413 ns
clock group power, tt               15.71 mW      15.71 mW      15.73 mW      15.71 mW
power (workload, typical)           110.01 mW     110.01 mW     110.04 mW     110.01 mW
static IR drop                      0.58%         0.58%         0.58%         0.58%
port skew                           0.079 ns      0.082 ns      0.080 ns      0.079 ns
cell area (placed cells)            821,075 um2   821,490 um2   822,834 um2   821,075 um2
synthesized cells                   47,392        46,968        47,558        47,196
timed endpoints                     74,345        74,345        74,363        74,345
cells added / removed / moved       none          85 / 28 / 0   293 / 30 / 0  0 / 0 / 0
nets routed again                   none          175           716           29
DRC, antennas, router markers       0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
slot latency, 16 codes (bench)      24,308        24,308        24,308        24,308
==================================  ============  ============  ============  ============

The clk_fabric row is the slack of the first path of the clk_fabric group
in each run's ``timing/func/ss_100C_1v60/setup.rpt``, and the held
request row that of the first path of the path delay group there. The
other rows are the command's own figures in each ``report.json``.

Against release 1.1 (run release_1_1) setup at ss is better on every
revision (+0.674, +0.215, +0.215 and +0.675 ns there), and hold at ff
too (+0.115 ns on each there, at least +0.124 ns here).

Same results as the project's build folder
------------------------------------------

The routed DEFs and netlists of all four revisions came out byte for
byte equal to those of the project's build folder, from which runs
signoff_6 and signoff_6_eco2 were made. The GDS streams have the same
size and the same records, except the 409 or 410 date records that
stamp each library and structure (compared record by record). Revision
3's metal-only stage wrote the same spare map, checks, new-path reports,
changed-net list and antenna and routing rule reports: it again avoided
spare_2_5, whose pin the held wires shut in, and bound 15 spares with 0
cells added and 29 nets routed again.

After the run
-------------

In the same clone and build folder, one after another:

- ``make eco-equiv`` for revisions 1, 2 and 3: EQUIVALENT for each (12,
  11 and 10 s). Each proof holds scan_en at 0, leaves an X of the RTL
  free and does not pair registers one to one. The verdict lines stand
  in the tools' notes (section Equivalence verdicts of release 1.2).
- ``make clock-baseline`` on revision 0 and each revision, on this run's
  sign-off SPEFs and workload activity. Every report file came out equal
  to that of runs signoff_6 and signoff_6_eco2, line for line:

  ==========================================  ==========  ==========  ==========  ==========
  figure (clock baseline)                     revision 0  revision 1  revision 2  revision 3
  ==========================================  ==========  ==========  ==========  ==========
  clk_core flop skew at ss (ns)               0.296       0.296       0.296       0.296
  flop mean at ss (ns)                        6.412       6.413       6.415       6.414
  clock group power at tt (mW)                15.707      15.708      15.732      15.709
  shortest read time, slack plus part (ns)    8.928       8.928       8.929       8.927
  macro read time, margin search (ns)         10.002      10.002      10.002      10.003
  ==========================================  ==========  ==========  ==========  ==========

  The shortest read time is the smallest slack plus macro part over all
  512 read paths (g_mem[1] dout0[29] on each revision), and the margin
  search follows the most loaded pin (g_mem[4] dout1[31]). Both rest on
  the macro's typical view.
- ``make eco3-masks``: revision 3 against revision 0 differs on mcon to
  met4 alone; every layer up to li1, via4 and met5 are equal. The table
  equals that of the project's build folder.
- ``make density`` on the four GDS streams: 0 markers of the kit's
  density deck on each, 24.4% at most (met1). Run density has the
  table.

Targets of the clock schedule on this run
-----------------------------------------

1. Read time: met. At least 8.93 ns from the falling edge on every read
   path of every revision (7.9 ns asked); 10.00 ns by the margin search.
2. clk_core flop skew at ss: met, 0.296 ns (0.30 ns asked; revision 2
   0.297 ns by the sign-off command).
3. Clock group power: missed, and listed in ``signoff/pending``. 15.71 mW
   on revision 0, 17.1% below release 1.1's 18.94 mW against 20%.
4. SIGNOFF PASS on revisions 0 to 3, own checks passing on all four,
   revisions 1 to 3 equivalent to their patched RTL; setup and hold on
   each revision at or above release 1.1's, hold at least +0.124 ns.
5. Revisions 1 to 3 rebuilt on the new revision 0 by their own stages in
   this run; revision 3's frozen check passed 8 of 8 items against it.

Not covered
-----------

- The check rtl proves each netlist against its RTL but leaves 422 of
  41,496 compare points to 20,000 random cycles, with scan_en at 0.
- One mutant survives in each configuration (bit 1 of lane 2's
  next-block index in jd_seq).
- The SRAM has only a typical 25 C view, so the read time, SRAM paths,
  power and IR drop are estimates. The SRAM clock pins see about 150 ps
  of slew at tt, beyond the view's slew index.
- Metal density is not checked by the sign-off command, and the block
  has no metal fill; ``make density`` ran after the run, as above.
- Nets with a non-default rule are held to the LEF's spacing at sign-off;
  the project's rule spacing check ran in the own checks, as above.
- ECO 2 alone on revision 0 has tested sources but no layout, and
  revision 3's change is not carried into revisions 1 and 2.
