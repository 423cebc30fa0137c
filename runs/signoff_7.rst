Sign-off of revisions 0 to 3 with the mended slot end
=====================================================

Revision 0 was laid out anew from the RTL of commit e0c285d, which adds
the slot-end mend (run record rtl_freeze) to the gated design, and
revisions 1 to 3 were built on it by their own stages, in the project's
build folder. The sign-off command then ran on each revision alone with
``--record``, one after another, on the build of commit 052ee59 (the
same sources, with the frozen exceptions of revisions 1 and 2 made
again), and the project's own checks ran on all four. The layout of
revision 0 took 4 minutes, revisions 1 to 3 took 11, and each sign-off
run 35 to 55 minutes, most of it in the DRC deck.

Three stages stopped on the way, each mended by a commit of its own:

- Revision 2's ECO stage stopped because a start cell had moved: a buffer
  that repair placed beside _056585_ pushed it 0.46 um aside. The start
  cells are now locked during the repairs too (commit 7b4f701).
- Revision 3's spare netlist named pins of the gated base that synthesis
  had renamed. ``eco/eco3_taps.py`` found the nets of the register
  write, the memory access and the refusal by their function, and the
  read data joins the B1 inputs of an AOI21 and an AOI31 whose outputs
  feed the D gates of rsp_rdata[0] and rsp_rdata[1] (commit 7b4f701).
- Revision 1's first sign-off run failed the frozen check: its exceptions
  still named the gated base's removed cells. They are those of ``make
  eco-except`` now (commit 052ee59), and the run was made again.

The verdicts::

    SIGNOFF PASS bauchi_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bauchi_jd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bauchi_jd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bauchi_jd_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    scan-shift: 17 passed, 0 failed        (each of the four)
    four-state: 9 passed, 0 failed         (each of the four)
    clock-report: 4 passed, 0 failed, 0 skipped   (each of the four)
    ndr spacing: 0 places nearer than the rule on 96 rule nets, and 50 on tapered segments   (49 on revision 3)

==================================  ============  ============  ============  ============
figure (sign-off command)           revision 0    revision 1    revision 2    revision 3
==================================  ============  ============  ============  ============
setup slack, func, ss               +0.846 ns     +0.543 ns     +0.378 ns     +0.846 ns
clk_fabric worst setup slack, ss    +4.567 ns     +4.567 ns     +4.567 ns     +4.567 ns
held request paths, ss              +2.166 ns     +2.166 ns     +2.150 ns     +1.830 ns
hold slack, ff                      +0.160 ns     +0.160 ns     +0.160 ns     +0.160 ns
clk_core flop skew, ss              0.681 ns      0.681 ns      0.681 ns      0.681 ns
clock-pin slew, tt                  135.6 ps      135.6 ps      135.6 ps      135.6 ps
clk_core insertion delay, ss        6.798 ns      6.798 ns      6.800 ns      6.798 ns
clock group power, tt               12.11 mW      12.11 mW      12.12 mW      12.11 mW
power (workload, typical)           65.98 mW      65.98 mW      66.01 mW      65.98 mW
static IR drop                      0.41%         0.41%         0.41%         0.41%
port skew                           0.319 ns      0.319 ns      0.320 ns      0.319 ns
synthesized cells                   47,213        47,207        47,234        47,197
cells added or moved (goal)         none          143           349           0
frozen items (against revision 0)   not listed    7 of 7        7 of 7        8 of 8
DRC, antennas, router markers       0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
==================================  ============  ============  ============  ============

The clk_fabric row is the first path of the clk_fabric group in each
run's ``timing/func/ss_100C_1v60/setup.rpt``, and the held request row the
first path of the path delay group there, which is also the worst path of
shift mode. Revision 3's paths through its 15 spares have at least
+1.578 ns of setup at ss and +0.663 ns of hold at ff (its stage's
``new_paths.txt``).

Against release 1.2 (run release_1_2: +0.916, +0.279, +0.279 and +0.916
ns setup; +0.128, +0.128, +0.124 and +0.128 ns hold), hold is better on
every revision and setup on revisions 1 and 2. Revision 0's setup is
0.07 ns lower, and 0.02 ns short of release 1.3's target of at most 0.05
ns below release 1.2. Its worst path runs from the sb_ready port, with
the interface's 6.1 ns input delay, through a hold delay cell of 1.14 ns
into u_sb_out.fill[3], whose clock comes through the engine's gate::

    Startpoint: sb_ready (input port clocked by clk_core)
    Endpoint: u_jd_engine.u_sb_out.fill[3]$_DFFE_PP0P_
        13.3915 ^ sb_ready (in)
     1.1374   14.5289 ^ hold25872/X (sky130_fd_sc_hd__dlygate4sd3_1)
                        0.8458   slack (MET)

The next worst path, an adder of resp_build, has +0.909 ns.

Clock measurements
------------------

``make clock-baseline CLOCK_BASELINE_NAME=signoff_7`` on revision 0 and
this run's extraction:

- The clock group takes 12.11 mW of the workload at tt, 36.1% below
  release 1.1's 18.94 mW.
- The shortest read time from the falling edge over all 512 read paths is
  8.95 ns, and the margin search gives a derate of 21.7 on the most
  loaded pin.
- The flops' clock arrives at 6.393 to 7.075 ns at ss, a skew of 0.681
  ns. The register tree was balanced to 0.11 ns on estimates, and the
  routed wires spread the groups behind the 16 clock gates: the mean of
  g_mem[1]'s flops lies 0.27 ns before the flops on no gate, and the
  engine's 0.22 ns after them. Trial 2 of the gated design, before the
  mend, reached 0.283 ns with the same flow.

Two ways of evening out the routed tree were tried on a copy of revision
0 in a build folder of their own, with the router's tree repair on the
routed wires and its own extraction, and neither was kept:

The figures are the router's, on its own extraction:

=====================================  ==============  ===========  ==========
attempt                                clk_core skew   setup, ss    hold, ff
=====================================  ==============  ===========  ==========
routed layout as signed off            0.629 ns        +0.723 ns    +0.165 ns
repair with the SRAM pins in the tree  4.336 ns        +0.741 ns    +0.080 ns
repair with the SRAM pins held out     0.343 ns        +0.641 ns    +0.082 ns
=====================================  ==============  ===========  ==========

With the SRAM pins in the tree the repair counts their schedule, 4 to 5
ns early on purpose, as skew, and pulls it in. With them held out it
comes within 0.04 ns of the target in two rounds, but hold falls under
the 0.10 ns target and setup by 0.08 ns. The skew target stays in
``signoff/pending``.

Subframe power
--------------

``make subframe-power SUBFRAME_NAME=signoff_7`` on revision 0 (run
record subframe_power): waiting 6.17 mW (30.17 mW with the SRAM
allowance), subframe average 13.23 mW (37.23 mW), 89.9% and 79.9% below
release 1.2 without the allowance.

Not covered
-----------

- A clean checkout: every stage was built in the project's build folder.
  The release run of release 1.3 has not been made.
- ``make eco-equiv``: on revision 1 it ended without an answer after the
  whole budget of an hour, three times (tools/README.rst, section Equivalence
  verdicts of the gated design). The copies of the memory gates at the
  SRAM pins have no partner in the RTL. Revisions 2 and 3 were not tried.
  The sign-off command's equiv check proves each revision's routed
  netlist equal to its synthesized one, and its rtl check compares the
  synthesized netlist with the patched RTL, 474 of about 41,900 compare
  points by random cycles alone.
- ``make eco3-masks`` and the density deck were not run on this build.

After the run the integration notes and the functional change notes were
edited. ``make eco1 eco2 eco3`` copied the revisions' sources again and
left every stage as it was: the routed DEFs and netlists of all four
revisions kept their SHA-256 sums.
