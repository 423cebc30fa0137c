bauchi_jd integration notes
===========================

bauchi_jd is one flat hard block on sky130hd. It sits in a 4:1 strip
between the RF front end to the north and the channel decoder to the
south, takes samples on clk_core, sends soft bits and takes verdicts on
clk_core, and is set up by software over a 32-bit AHB-Lite slave on
clk_fabric. Its ports and registers are specified in "bauchi_jd
interface", and its design in "bauchi_jd specification". These notes
hold what the chip needs to place, clock, reset, power and test the
block.

Clocks
------

=========== ====================== ============================================
clock       period                 used for
=========== ====================== ============================================
clk_core    12.207 ns (81.92 MHz)  samples, soft bits, verdict, all eight SRAMs
clk_fabric  19.23 ns (52 MHz)      the AHB-Lite slave and irq
=========== ====================== ============================================

- The two clocks are asynchronous and need no phase relation. Every
  crossing inside the block goes through its own request and acknowledge
  handshake and two-flop synchronizers, so no timed path joins the two
  clocks at the block boundary. The chip constrains them as asynchronous
  clock groups.
- clk_fabric must not be slower than 16 MHz, because the core's 12-cycle
  guard after a core reset must outlast two clk_fabric periods. With a
  slower clk_fabric, a transfer that the slave launches on the stale
  ready level just after a core reset can be performed instead of
  ending with ERROR.
- clk_core is 64 times the chip rate. The slot's latency budget is
  counted in clk_core cycles, so it holds in time only at this frequency.
- In scan shift both clocks run at 20 MHz (50 ns).
- Both clocks enter on the west side. The block builds its own trees
  behind them, including the clock gates of the idle units.

Resets
------

============= ======== =====================================================
reset         active   assertion and release
============= ======== =====================================================
rst_core_n    low      asserted and released asynchronously. The block
                       synchronizes the release to clk_core, and the core
                       leaves reset on the second clk_core edge after it.
rst_fabric_n  low      the AHB bus reset HRESETn. Asserted asynchronously,
                       released synchronously to clk_fabric.
============= ======== =====================================================

- rst_fabric_n resets the slave directly, without a synchronizer, so the
  slave leaves reset at the same edge as the bus master and takes a
  transfer in the first clk_fabric cycle after the release. The chip must
  therefore release it from a flop on clk_fabric, as AHB requires. Its
  recovery and removal are timed against clk_fabric at the block pin.
- rst_fabric_n must be the same reset that holds the bus master. The
  master has to drive IDLE while the slave is in reset, because the
  slave's idle response would otherwise complete transfers that never
  reach the core.
- Either reset can be applied alone at any time. A core reset alone ends
  the slot and turns every AHB transfer into an ERROR response until the
  core is ready again, which the slave sees within about 250 ns of the
  release. A fabric reset alone ends the transfer on the bus and leaves
  the slot running.

Port timing budgets
-------------------

The budgets are the share of the clock period that the chip uses outside
the block, as the maximum input or output delay at the block pin, counted
from the mean clock arrival at the block's registers. The minimum delay
is 0 ns on every port. The block closes setup against the budgets at the
slow corner (ss, 1.60 V, 100 C) and hold at both the slow and the fast
corner (ff, 1.95 V, -40 C), with 5% on-chip variation.

===================== ========== ========= =======
ports                 clock      direction budget
===================== ========== ========= =======
smp_*                 clk_core   in        4.9 ns
vd_*, sb_ready        clk_core   in        6.1 ns
sb_* outputs, kept_*  clk_core   out       5.5 ns
ahb_* inputs          clk_fabric in        10.6 ns
ahb_* outputs, irq    clk_fabric out       10.6 ns
===================== ========== ========= =======

- Every output of the block comes from a flop, and no input reaches an
  output through logic, so the chip can time each side on its own.
- The block is one level with no hardened partitions inside it. Its
  sign-off timing is already flat, so no separate flat timing run across
  levels applies to it. The chip times across the block's edge from the
  hand-off views.
- irq is a level, already synchronized to clk_fabric.
- The AHB budget is large because the bus bridge is far from the block.
  Every taken transfer that reaches the core has wait states, typically
  8 to 12 clk_fabric cycles, so the bus sees no core timing. One that
  the slave refuses by its address, size or alignment, or because the
  core is not ready, ends at once with the two-cycle ERROR response.

Clock insertion delay
---------------------

The chip balances its trees against the delay from each clock pin to the
block's flops. The figures below (ns) come from ``make clock-baseline`` on
revision 0's routed database with the parasitics that the sign-off command
extracted from it (max RC at ss, nominal at tt, min RC at ff), in
functional mode, run signoff_6, and again in the release run release_1_2
from a clean checkout with the same result to the last digit; its means
and skews equal the sign-off command's own figures. A flop's delay is taken midway between its early
and late arrival under the 5% derate, and skew is the latest flop less the
earliest.

==========  ======  ======  =====  =====  =====  =====  ==============
clock       corner  flops   min    mean   max    skew   SRAM clk pins
==========  ======  ======  =====  =====  =====  =====  ==============
clk_core    ss      13,535  6.244  6.412  6.540  0.296  1.362 to 2.413
clk_core    tt      13,535  3.467  3.571  3.676  0.209  0.791 to 1.376
clk_core    ff      13,535  2.286  2.375  2.430  0.144  0.549 to 0.946
clk_fabric  ss      119     0.961  0.969  0.983  0.022
clk_fabric  tt      119     0.561  0.566  0.580  0.019
clk_fabric  ff      119     0.375  0.378  0.391  0.016
==========  ======  ======  =====  =====  =====  =====  ==============

- The SRAMs' clock pins are clocked early on purpose (doc/clock_schedule.rst).
  Against the flops' mean they lead by 4.0 to 5.1 ns at ss, 2.2 to 2.8 ns
  at tt and 1.4 to 1.8 ns at ff: the west group (g_mem 0, 2, 4, 6) by the
  larger figures, the east group by the smaller ones. The lead is built by
  the tree, a trunk of its own for the SRAMs and a delay line of six cells
  ahead of the register tree, and no SDC line states it.
- Since release 1.2 the insertion delay to the flops is about 2.1 ns
  longer at ss, 1.1 ns at tt and 0.7 ns at ff than in release 1.1 (4.269,
  2.435 and 1.654 ns). The port budgets count from the flops' mean, so
  they are unchanged, and the chip's tree must be balanced against the
  figures above.
- Revision 1 gives the same figures to the picosecond. Revision 3 changes
  no tree cell, and on its own sign-off extraction clk_core's mean is
  6.414, 3.572 and 2.375 ns and its skew 0.296, 0.209 and 0.144 ns (ss, tt
  and ff). Revision 2 joins its three PEAK_RANGE flops to three clk_core
  leaves; its mean is 6.415, 3.573 and 2.376 ns and its skew 0.296, 0.209
  and 0.144 ns (run signoff_6_eco2, and release_1_2).
- 80 nets carry the tree builder's non-default rule (spacing 0.40, 0.64,
  0.705 and 1.24 um on met1 to met4): the upper levels of both register
  trees and every net of the SRAM trunk and its group trees. The sign-off
  command holds them to the LEF's spacing only, so ``make ndr-spacing``
  checks the rule on the routed DEF against other nets' wires, pins and
  vias. No other net comes nearer than the rule in any revision, except at
  29 places on segments that the router tapered to the default rule where
  the tree meets a pin, which keep 0.155 to 0.628 um (runs signoff_6
  and release_1_2).

Pin sides
---------

=========== ===================================================================
side        ports
=========== ===================================================================
north       smp_valid, smp_sof, smp_i, smp_q, over the centre of the edge
south       sb_valid, sb_ready, sb_hyp, sb_code, sb_sym, sb_soft_i, sb_soft_q,
            sb_last, vd_valid, vd_hyp, vd_pass, kept_valid, kept_hyp, under the
            centre of the edge
west        clk_core, clk_fabric, rst_core_n, rst_fabric_n, ahb_*, irq,
            scan_en, test_mode, scan_in, scan_out
east        none
=========== ===================================================================

Power and routing
-----------------

- Signals and clocks of the block use met1 to met4 only. Over the block
  the chip routes nothing but its met5 supply straps.
- The block's own grid is met1 rails and met4 straps. The SRAM supply
  rings can be reached only by via4 from met5, so the block carries the
  chip grid's horizontal met5 straps across its whole area. These straps
  are the block's supply pins, and the block draws nothing else on met5.
- The chip grid must continue the straps at the west and east edges of
  the block, at the same layer, pitch and width.

================================== ==============================
item                               value
================================== ==============================
supply pin layer                   met5, horizontal straps
strap width                        3.2 um
strap pitch                        54.4 um for each net, 27.2 um
                                   between neighbouring straps
vccd1 strap centres                y = 24.48 + 54.4 n um (23 straps)
vssd1 strap centres                y = 51.68 + 54.4 n um (23 straps)
feed points                        west and east ends of each strap
================================== ==============================

Power by phase
--------------

The tree after release 1.2 (release 1.3, signed off in run signoff_7 but
not yet released) stops the engine's, code_alloc's and each memory's
clocks while they have nothing to do. Power at tt of its revision 0,
from ``make subframe-power`` (run record subframe_power), in mW:

===============================  ========  ==========  =======  ========
phase                            capture   processing  waiting  subframe
===============================  ========  ==========  =======  ========
cycles                           55,232    24,308      330,060  409,600
release 1.2                      68.19     127.95      60.95    65.90
release 1.3                      19.31     95.27       6.17     13.23
release 1.3, with the allowance  43.31     119.27      30.17    37.23
===============================  ========  ==========  =======  ========

- While the block waits, the chip keeps both clocks running and ENABLE
  set. Nothing in the block needs a wake-up: the first sample of a slot
  is taken in the cycle that smp_sof arrives, as before, and every gate
  opens in the cycle of its unit's start or request. The slot latency is
  unchanged (24,308 cycles).
- AHB accesses are served in every phase, with the latencies of the
  interface; a memory access opens the memories' clocks for three cycles.
- After scan shift the block needs a core reset before func mode, as
  before.
- The figures are estimates: the SRAM's view is typical only, and the
  allowance of 3 mW per SRAM that the limits add is not a measured
  figure.
- In release 1.3 the flops' clock arrives at 6.393 to 7.075 ns at ss
  (mean 6.798), 3.549 to 3.895 ns at tt (mean 3.757) and 2.325 to 2.539
  ns at ff (mean 2.453), and clk_fabric's at 1.342, 0.771 and 0.522 ns
  (means), from ``make clock-baseline`` on run signoff_7's extraction.
  The SRAM clock pins lead the flops' mean by 4.0 to 5.0 ns at ss.

Static IR drop
--------------

The drops of the levels of a hierarchy add, so the chip's budget is shared
between them. The block's share is 3% of the 1.80 V supply per rail
(54 mV), measured at the typical corner from the feed points at the west
and east ends of its met5 straps to every cell and SRAM pin, with each
SRAM drawing 3 mW. The drop of the chip grid up to those feed points is
not in the block's share and must come out of the chip's own budget.

Metal fill and density
----------------------

The block's rows hold fill cells, and nothing else is filled. No metal
fill is drawn on li1 or met1 to met4. The sign-off command does not check
density, so ``make density`` runs the kit's density deck on the block's
GDS, the SRAMs' own layout included. The deck wants at least 40% of the
outline clear of each layer from li1 to met4, and 24% of met5, and the
block leaves far more:

=====  ========  ==========
layer  density   clear area
=====  ========  ==========
li1    16.4%     0.836
met1   24.3%     0.757
met2   11.7%     0.883
met3   9.7%      0.903
met4   8.1%      0.919
met5   11.7%     0.883
=====  ========  ==========

These are revision 0's figures on release 1.1's GDS (run density), and
revisions 1 to 3 differ by 0.1 point at most. The deck judges the whole
outline only, with no window and no minimum density, so the chip's fill
and its own density rules must still cover the block. The LEF blocks every layer over the whole block, so fill
must be placed on the merged GDS.

SRAM timing views
-----------------

The SRAM macro (sky130_sram_2kbyte_1rw1r_32x512_8) has only a typical
25 C timing view. The block's timing at the slow corner takes the macro's
typical read time with the sign-off derate applied, so every figure that
rests on the macro, in these notes, in the hand-off timing views and in
the run records, is an estimate. Inside the block the macro sets the read
paths, which have half a clk_core period from the falling edge to the
capture flops. No port timing of the block depends on the macro.

When a slow view of the macro arrives, its clock to dout time at ss
decides whether the block still meets timing:

- The read paths of revision 0 meet setup at ss while clock to dout,
  counted from the falling edge of clk0 and clk1 at the worst pin's
  18 fF, is at most 5.0 ns (11.1 ns from the rising edge). The typical
  view gives 0.43 to 0.52 ns (run sram_margin).
- The family's only 100 C view, of the 32x256 macro at 1.8 V, gives 5.9
  to 7.8 ns from the falling edge, which would fail every read path by 1
  to 2 ns.
- ``make sram-margin`` repeats the search on the delivered database. It
  raises the macros' late derate until the first read path fails.

Revision order
--------------

Revision 2 carries ECO 1, which is held until the decoder team approves
its scaling. If ECO 2 goes into the next stepping without it, that
stepping takes revision 0's sources with ``eco/eco2.patch`` alone. The
patch applies to them, and ``make eco2-alone-bench`` (run by
``make ci``) shows that the patched model's tests and the testbench pass
there. No layout of that combination exists. The ECO flow would make one
from revision 0's routed database with its own sign-off configuration and
``[frozen]`` exceptions (Functional changes after the freeze, section
Revision order).

Revision 3 masks
----------------

Release 1.2 is a new full mask set: its revision 0 has a new clock tree,
and so new cells and wires on every layer. Release 1.1's revision 3 is the
metal-only stepping of release 1.1's base, and on release 1.2's base
revision 3 is built again by the same stage, from the same spare cells.

Revision 3 is revision 0 changed in metal only (Functional changes after
the freeze, section Revision 3 in metal). It has the same cells in the
same places, fill included, so it reuses every base-layer mask of
revision 0. It rewires 15 spare gates of u_csr and routes 30 nets again
(29 on release 1.2's base), and every other wire is revision 0's. These masks differ:

=======================  ======================================================
layers                   change
=======================  ======================================================
li1 and below            unchanged: every new mcon via lands on li1 that the
                         cell already draws
mcon, met1, via, met2    new wires and vias of those nets, old ones removed
via2, met3, via3, met4   the same
via4, met5               unchanged (the supply grid's connection to the straps)
=======================  ======================================================

The table is measured: an XOR of the two GDS streams on each drawing layer
(``make eco3-masks``, run eco3, section Masks, and again on release 1.2's
base in runs signoff_6 and release_1_2) is empty on every layer up to li1 and on via4 and
met5. A revision 3 stepping orders the eight masks
from mcon to met4. Its scan chains, clock trees, pins and port timing are
those of revision 0.

Scan
----

========================= ===========================================
item                      value
========================= ===========================================
chains                    8, scan_in[7:0] to scan_out[7:0]
chains on clk_core        7 (chains 0 to 6)
chains on clk_fabric      1 (chain 7)
shift frequency           20 MHz on both clocks
shift controls            scan_en = 1, test_mode = 1
functional mode           scan_en = 0, test_mode = 0
========================= ===========================================

- No chain crosses between the clock domains.
- test_mode bypasses the core reset synchronizer, so rst_core_n controls
  the core flops directly during test. rst_fabric_n is direct in every
  mode.
- scan_en is also the test enable of every clock gate, so all gated
  clocks run during shift.
- The chains are stitched after placement. In functional mode scan_out
  carries no meaning.

Hand-off views
--------------

Each revision keeps its views in its own folder: ``build/bauchi_jd`` for
revision 0, ``build/bauchi_jd/eco1`` for revision 1 (ECO 1),
``build/bauchi_jd/eco2`` for revision 2 (ECO 1 and ECO 2) and
``build/bauchi_jd/eco3`` for revision 3 (revision 0 in metal). The targets
below build revision 0. A revision is built by ``make eco1``,
``eco1-gds`` and ``eco1-views`` in their place (and the same for eco2 and
eco3). Revision 3's database is loaded from its DEF, so it carries no
settings beyond what the DEF holds.

========  =================================  ======  ==========================================
view      file in the revision's folder      target  contents
========  =================================  ======  ==========================================
database  ``final/bauchi_jd.odb``            finish  routed and filled layout, from which the
                                                     next revision starts
DEF       ``final/bauchi_jd.def``            finish  the same layout, read by the GDS stream
                                                     and by sign-off
GDS       ``final/bauchi_jd.gds``            gds     the kit's cell layouts and the SRAM's own,
                                                     pin shapes copied to datatype 20
LEF       ``views/bauchi_jd.lef``            views   abstract, signal pins on met2 and met3,
                                                     supply pins on met5 at the straps' ends,
                                                     every layer blocked inside
Liberty   ``views/bauchi_jd_slow.lib``,      views   timing model of each corner on its own
          ``_typical.lib``, ``_fast.lib``            extraction, the SRAM's typical view in each
netlist   ``views/bauchi_jd.v``              views   without fill and tap cells or supplies
netlist   ``views/bauchi_jd_pg.v``           views   every cell, with its supply pins
netlist   ``final/bauchi_jd.v``              finish  every cell without supplies, as the scan
                                                     check and the revisions read it
SPEF      ``views/bauchi_jd_slow.spef``,     views   extraction with the kit's max, nominal
          ``_typical.spef``, ``_fast.spef``          and min RC rules
SPEF      ``final/max.spef``, ``min.spef``   finish  max and min RC, read by the clock report
SDC       ``views/bauchi_jd_func.sdc``,      views   each mode after the tree, propagated
          ``bauchi_jd_shift.sdc``                    clocks, port delays against a register
                                                     at the mean arrival
SDC       ``views/bauchi_jd_model.sdc``      views   the functional SDC without the clock
                                                     ports' driving cells, for the Liberty
========  =================================  ======  ==========================================

- The LEF and both mode SDCs are the same files in revisions 0 to 2.
  Revision 3 has the same SDCs, and its LEF holds the same pins, shapes
  and obstructions as revision 0's, with the pins written in another
  order.
- The timing models leave out exceptions given with -through or -to, so
  a model can be tighter than the block's own timing.
