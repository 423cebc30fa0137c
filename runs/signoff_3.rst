Third whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit e2437f6,
in func and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The
finish stage now separates abutting cells whose NPC shapes come closer
than 0.27 um, which caused the three npc.2 markers of signoff_2.

Cause and fix
-------------

The kit's and2_0 and o21ai_0 are each clean alone, but abutted in some
orientations their NPC shapes stand 0.16 um apart. The legalizer has no
rule between two masters, so the finish stage now lists every pair of
abutting cells in each row, places the two cells' NPC shapes from the
kit's layout in their orientations, and runs the spacing check on the
pair (flow/npc_pairs.py, flow/npc_pairs.tcl). The right-hand cell of a
pair that fails is padded by one site and legalized again, and the moved
cells' nets are routed again with the rest of the stage's repairs.

On the layout of signoff_2 the pair check found exactly the three cell
pairs of that run's DRC markers among 527,129 abutting pairs. In this
run the stage found the same three after its repair and moved three
cells::

    npc pairs: 29382 abutting pairs, 9057 classes, 3 too close
    npc pairs: round 1 padded 3 cells
    npc pairs: 29378 abutting pairs, 9054 classes, 0 too close
    repair on the routed wires: 151 nets routed again
    npc pairs: 527134 abutting pairs, 12525 classes, 0 too close

The last line is the check after filling.

Result
------

The kit's deck found no marker. The run's verdict was still SIGNOFF FAIL,
because the pending row of the three markers had nothing left under it::

    FAIL  drc          3 of 4 items passed, 3674 s
            fail pending/rule/npc.2: nothing fails under the pending row
            bauchi_jd:drc:rule/npc.2: remove the row
    SIGNOFF FAIL bauchi_jd (not signed off): 28 passed; failed: drc;
    not applicable: frozen, rebuilt, levels, faults, record

The row was removed from signoff/pending after this run. Every other
check passed, and the run took 61 minutes, the DRC deck most of it.

===============================  ==============  ==============
figure                           signoff_2       signoff_3
===============================  ==============  ==============
setup slack, func, ss            +0.674352 ns    +0.674334 ns
setup slack, shift, ss           +1.649 ns       +1.649 ns
hold slack, ff (both modes)      +0.115 ns       +0.115 ns
clock latency, skew (clk_core)   4.27, 0.649 ns  4.27, 0.649 ns
port skew                        0.194 ns        0.194 ns
power (workload, typical)        113.2 mW        113.2 mW
static drop                      0.60%           0.60%
wire length                      5,456,607 um    5,456,607 um
DRC markers (kit's deck)         3               0
router and antenna faults        0 and 0         0 and 0
===============================  ==============  ==============

The project's own checks in the same make run passed: scan shift through
all 8 chains (17 of 17), the four-state check (9 of 9) and the clock
report (4 of 4, wires from the placement estimate).

Rebuild from a clean checkout
-----------------------------

At the same time ``make signoff`` ran in a fresh clone of commit e2437f6
with an empty HOME and an empty build folder. It took 71 minutes (flow
stages about 10 of them). The synthesized netlist, the placed and routed
databases and the final DEF were bit for bit those of the main build. The
two GDS files are equal record for record apart from their time stamps,
and both runs gave the same DRC and LVS results. That clone had no copy of the locked
limits beside it, so its lock check was not applicable, and its run ended
with the same stale pending row.
