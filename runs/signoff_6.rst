Sign-off of revisions 0 to 3 on the new clock tree
==================================================

``make signoff SIGNOFF_ARGS=--record`` on commit 242774d (with the tools
notes of 1ac3f16), in the project's build folder, after the stages of the
clock schedule had been rebuilt from the clock-tree stage on (run record
clock_schedule). It ran the sign-off command on revision 0 and the three
revisions one after another, recorded each one's figures in
``runs/signoff.csv``, and ran the project's own checks on all four. It
started at 04:43 and ended at 07:10 on 2026-12-23 (2 h 27 min). The
builds had run before it, so it built nothing.

Revision 2 failed the clock-pin slew limit: its three new flops had
joined one leaf of the register tree, whose leaves are now sized to that
limit. Revision patches now spread new flops over the leaves of their
nearest flops (commit 9b28cbb, doc/eco.rst). Revision 2 was built again
with the same command's stages and signed off alone, with ``--record``,
as run signoff_6_eco2. Revision 1's routed DEF came out of that rebuild
byte for byte as before.

The verdicts::

    SIGNOFF PASS bauchi_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bauchi_jd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL bauchi_jd_eco2 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
            fail slew/func/tt_025C_1v80: 154.48 ps (at most 150), u_csr.cfg_peak_range[2]$_DFFE_PP1P_/CLK; 12 of 13657 pins over
    SIGNOFF PASS bauchi_jd_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    scan-shift: 17 passed, 0 failed        (each of the four)
    four-state: 9 passed, 0 failed         (each of the four)
    clock-report: 4 passed, 0 failed, 0 skipped   (each of the four)
    ndr spacing: 0 places nearer than the rule on 80 rule nets, and 29 on tapered segments   (each of the four)
    signoff: own checks and sign-off command, exit 1

Revision 2 built again (run signoff_6_eco2, ``signoff run
signoff/bauchi_jd_eco2.toml --record`` at 07:23, 32 min, then
``make eco-checks REVISION=eco2``)::

    SIGNOFF PASS bauchi_jd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    scan-shift: 17 passed, 0 failed
    four-state: 9 passed, 0 failed
    clock-report: 4 passed, 0 failed, 0 skipped
    ndr spacing: 0 places nearer than the rule on 80 rule nets, and 29 on tapered segments

The record check is not applicable in a run that records. The floorplan
check of revision 0 passed in the same run (46.05% starting utilization,
172 ports on their sides, 8 chains). The DRC check took 32 to 37 minutes
of each sign-off run.

==================================  ============  ============  ============  ============
figure (sign-off command)           revision 0    revision 1    revision 2    revision 3
==================================  ============  ============  ============  ============
setup slack, func, ss               +0.916 ns     +0.279 ns     +0.279 ns     +0.916 ns
clk_fabric worst setup slack, ss    +4.331 ns     +4.331 ns     +4.331 ns     +4.331 ns
held request paths, ss              +1.886 ns     +1.886 ns     +1.824 ns     +1.379 ns
scan shift setup, ss                +1.886 ns     +1.886 ns     +1.824 ns     +1.379 ns
hold slack, ff                      +0.128 ns     +0.128 ns     +0.124 ns     +0.128 ns
clk_core flop skew, ss              0.296 ns      0.296 ns      0.297 ns      0.296 ns
clock-pin slew, tt                  138.6 ps      138.6 ps      144.2 ps      138.6 ps
clk_core insertion delay, ss        6.411 ns      6.411 ns      6.414 ns      6.413 ns
clock group power, tt               15.71 mW      15.71 mW      15.73 mW      15.71 mW
power (workload, typical)           110.01 mW     110.01 mW     110.04 mW     110.01 mW
static IR drop                      0.58%         0.58%         0.58%         0.58%
port skew                           0.079 ns      0.082 ns      0.080 ns      0.079 ns
synthesized cells                   47,392        46,968        47,558        47,196
cells added / removed / moved       none          85 / 28 / 0   293 / 30 / 0  0 / 0 / 0
frozen items (against revision 0)   not listed    7 of 7        7 of 7        8 of 8
DRC, antennas, router markers       0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
==================================  ============  ============  ============  ============

The clk_fabric row is the first path of the clk_fabric group in each
run's ``timing/func/ss_100C_1v60/setup.rpt``, and the held request row the
first path of the path delay group there, which is also the worst path of
shift mode. In revision 3 it runs through net21272 of the index tree,
which a spare gate taps and which was routed again whole.

Against release 1.1 (run release_1_1), setup at ss is better on every
revision (+0.674, +0.215, +0.215 and +0.675 ns there) and hold at ff too
(+0.115 ns on each, +0.124 ns at least here), so the clock schedule costs
no slack where the targets hold it. The figures of revision 2 are those of
signoff_6_eco2.

After the run, ``make eco-equiv`` proved revisions 1, 2 and 3 equivalent
to their patched RTL (tools/README.rst, section Equivalence verdicts on
the new clock tree), and ``make clock-baseline`` measured all four on the
run's extraction (run record clock_schedule). Revision 3's
masks against revision 0 (``make eco3-masks``) again differ on mcon to
met4 alone: every layer up to li1 is unchanged, and via4 and met5 too.

Not covered: a clean checkout. Every stage of this run was built in the
project's build folder, from the committed files. The release run of
``make signoff`` from a clean checkout of the release commit came later,
as run release_1_2, with the same verdicts and figures.
