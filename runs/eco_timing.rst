ECO stage timing against sign-off
=================================

The ECO stage's own report gave +0.028 ns of setup slack (func, ss) for
both revisions, where sign-off gave +0.204 ns on the same databases
(signoff_5). Repair of the new logic is steered by the stage's figure, so
the two must agree.

The worst path
--------------

Both reports name the same path of revision 1, from
``u_sb_out.stage_re[0]`` through the kept carry chain and ECO 1's
rounding into ``fifo_data[0][6]``. The data arrive at the same time in
both, and the clocks do not:

==============================  ==========  ==========
revision 1, func, ss            ECO stage   sign-off
==============================  ==========  ==========
launch clock at the register    4.51 ns     4.67 ns
data arrival at D               15.14 ns    15.14 ns
capture clock at the register   3.95 ns     4.11 ns
clock reconvergence pessimism   0.28 ns     0.30 ns
slack                           +0.03 ns    +0.20 ns
==============================  ==========  ==========

Cause
-----

We timed revision 1's database in one session at ss alone, with the SDC
read after the tree as the stage reads it, first on the stage's SPEF and
then on the one that sign-off extracted. The slack was +0.03 ns and
+0.20 ns, so derates, corners, clock propagation and the reading of the
SDC are not the cause, and the parasitics are. Then, on the same database:

- The platform's RC file gives via3 0.38 ohm a cut, where the kit's
  Magic technology file gives 3.41. The kit's via resistances changed the
  stage's extraction by under 0.01 ns.
- Extraction from the DEF instead of the database changed nothing.
- The router's own extractor gives the clock nets other capacitances than
  the open extractor that sign-off runs (for example 0.176 against
  0.188 pF on clknet_12_4_0_clk_core, 0.0153 against 0.0131 pF on
  clknet_leaf_170_clk_core). The open extractor with the kit's via
  resistances wrote a SPEF equal to sign-off's, line for line apart from
  its header.

Fix
---

The ECO stage now writes its DEF at each extraction and extracts it with
the open extractor and the kit's via resistances (``flow/eco_extract.tcl``,
``flow/rcx.tcl``, VIA_RESISTANCE), both corners at once, and stops if a
driver is left without wires. The stages of revision 0 keep their own
extraction, since they are frozen. Each extraction takes about a minute,
and the revision 2 stage now takes 10 minutes.

With that alone, revision 1's stage reported +0.054 ns, and the open
extraction of its final DEF gave +0.05 ns in a session at ss alone. The
repair had stopped at its margin of 0.05 ns, because the stage no longer
saw the path as worse than it is. The earlier +0.204 ns at sign-off came
from repair against the pessimistic figure. The new logic is now repaired
to a setup margin of its own (ECO_SETUP_MARGIN, 0.25 ns), since only the
new cells may be sized and the kept cells of such a path are frozen. An
earlier try of 0.3 ns with the old extraction had inserted 124 buffers and
changed a cell of the start in hold repair. With the aligned extraction,
0.25 ns took 44 resizes on estimates, 14 resizes and 1 buffer on the
extracted wires, and no cell of the start.

=================================  =============  =============  =============
revision 1, func                   before         aligned        and margin
=================================  =============  =============  =============
stage setup, ss                    +0.028 ns      +0.054 ns      +0.214 ns
stage hold, ff                     +0.127 ns      +0.115 ns      +0.115 ns
stage scan shift setup, ss         +1.535 ns      +1.649 ns      +1.649 ns
sign-off setup, ss                 +0.204 ns      not run        +0.215 ns
sign-off hold, ff                  +0.115 ns      not run        +0.115 ns
cells added                        88             86             87
=================================  =============  =============  =============

The last column's sign-off figures are from ``signoff run
signoff/bauchi_jd_eco1.toml --record`` on the new database on 2026-12-22,
which gave SIGNOFF PASS (30 passed) in 33 minutes. Stage and sign-off
now agree to 1 ps on setup and hold.

The stop on a failed extraction was seen to work twice, with the
extractor's command replaced: a command that wrote no SPEF ended the
stage with "eco: extraction of the max corner failed", and one that wrote
the first 2,000 nets of a real SPEF ended it with "eco: 66296 of 68295
drivers without wires and 0 with some of them, after extraction".
