Revision 3 in metal (eco3)
==========================

Revision 3 adds the read-only register ID (0x003C, REVISION = 3) and ends
every write to a read-only register with ERROR, as a change in metal only
on revision 0's routed database (doc/eco.rst, section Revision 3 in
metal). The figures below come from ``make eco3`` on 2026-12-22, the
stage's own reports in ``build/bauchi_jd/eco3/final`` (spare_map.txt,
nets_changed.txt, new_paths.txt, timing.txt, electrical.txt) and the
sign-off run of the same database (``signoff run
signoff/bauchi_jd_eco3.toml --record``, SIGNOFF PASS, 30 checks).

Spare cells used
----------------

All 15 gates sit in the u_csr group (group 2, 31 cells at 1956.4,
630.6 um). No part of the change needed another group. The group's tie
cell spare_tie_2 gives the constant 1 of the OAI21 through its HI output
(net spare_high_2). The first NOR2 (spare_2_4) was refused, since held
met1 wires on both sides of its inputs leave one track for two nets.

=================  =======  =========
type               used     in group
=================  =======  =========
nand2_2            3        4
nor2_2             2        4 (one refused)
inv_2              3        4
and2_2             2        2
or2_2              2        2
mux2_2             2        2
o21ai_2            1        2
a21oi_2            0        2
a22oi_2            0        2
xor2_2, xnor2_2    0        2 each
buf_2              0        2
=================  =======  =========

Nets and layers
---------------

30 nets changed pins and were routed again: the 16 new nets (15 named
eco3_* and spare_high_2), the group's tie net spare_low_2, which lost
the 30 inputs of the used spares, the 10 tapped nets (net3573, net3610,
net7627, net8350, net15978, net16795, net20657, net21272 and net21404 of
the valid, index, write, memory access and memory flag trees, and
_006976_, the old register write), the two read multiplexer terms
_031903_ and _031908_, and _006975_, the old refusal, which lost its load
at the error register's gate. The sign-off command's
frozen check counts 30 nets rerouted, 0 cells added, removed, resized or
moved, and the base layers, clock trees, pins, pin order and outline
unchanged. Layers li1 (via landings) to met4 carry the changes, via4 and
met5 do not.

New paths
---------

The request fields (index, write, memory flag) are held registers on
clk_fabric, timed to clk_core by a maximum delay of one core period with
no hold check. The valid flag, the old register write and memory access,
and the read multiplexer terms are clk_core paths.

==================  =============  ============  =================================
register            setup, ss      hold, ff      worst setup start
==================  =============  ============  =================================
rsp_rdata[0]        +3.604 ns      +0.593 ns     hold_addr[2] (max delay)
rsp_rdata[1]        +3.556 ns      +0.477 ns     hold_addr[2] (max delay)
rsp_error           +3.049 ns      +0.824 ns     hold_addr[2] (max delay)
==================  =============  ============  =================================

The design's worst paths stay where they were: setup +0.675 ns (clk_core,
ss) and hold +0.115 ns on the stage's extraction, and no pin is above the
SDC's slew limit of 0.75 ns. The 30 changed nets carry 8,069 um of wire
(4,718 um in revision 0, since a tapped net is routed again whole), and
none of their wires comes nearer a clock wire than the clock's
non-default rule allows (measured on the DEF). The routed netlist is
equivalent to the patched RTL (``make eco-equiv REVISION=eco3``,
EQUIVALENT with scan_en at 0).

The review of the stage (doc/design_review.rst, section Review of
revision 3 in metal) led to attempt 9 and to the stage's new stops. The
stop on slew was tried on the input of attempt 7: the stage ended with
"4 pins above the SDC's slew, load or fanout limits" (0.82 ns).

What was tried
--------------

==  ==========================================  =========================================
#   attempt                                     outcome
==  ==========================================  =========================================
1   join at the three D pins, router free on    clean, but the router moved 97 nets
    the whole database                          beside the 28 changed ones, on every
                                                layer from li1 to met4
2   route the changed nets with every other     rsp_rdata[0]'s D pin and its hold
    net held as fixed wiring                    buffer walled in, 7 markers
3   bit 0 joined ahead of the hold buffer       1 short between the two inputs of the
                                                NOR2 spare_2_4
4   spare_2_4 refused, a NOR2 built from an     clean, 29 nets, but 22 pins above the
    OAI21 with B1 tied high                     slew limit, up to 1.96 ns: the old D
                                                gates (o21ai_1, nand2_1, nand3_1) and
                                                small inverter taps drove 100 to 230 um
5   routing kept to met1 to met3                2 shorts at walled-in pins and one
                                                antenna violation (ratio 489 against
                                                400), so met4 stays in use
6   read data joined at the AO22 terms of       slew left on busy (0.92 ns on the
    the read multiplexers, taps by Liberty      register, 0.97 ns on its buffer copy)
    transition slope
7   refusal rebuilt from the old register       one index tap at 0.80 to 0.91 ns
    write and memory access, no busy            whichever inverter of the tree took it
8   index bit 2 taken inverted from a buf_2     no marker, no antenna violation, no
    net and inverted in a spare for both        slew violation, but new met3 wires
    loads                                       0.38 um from clock wires whose rule
                                                asks 0.705 um (found in review)
9   held clock wires grown by their rule's      no marker, no antenna, no slew
    spacing less the layer's own                violation, no new wire nearer a clock
                                                wire than its rule: this layout
==  ==========================================  =========================================

An AOI22 for bit 1 with two inputs tied high (between attempts 6 and 7)
shorted at its own pins, and an OR2 took its place.

Sign-off
--------

``signoff run signoff/bauchi_jd_eco3.toml --record`` on the layout of
attempt 9 gave SIGNOFF PASS with 30 checks passed (rebuilt, levels,
faults and record not applicable; the record check wrote revision 3's 14
figures to runs/signoff.csv, as its first passing run). It took about
34 minutes, and the DRC deck ended last (at 1,998 s). A run on the layout
of attempt 8 was stopped in its DRC deck when the review changed the
layout; its other checks had passed. Excerpts::

    PASS  frozen       8 of 8 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS bauchi_jd_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

============================  ==============  ==============
figure                        revision 0      revision 3
============================  ==============  ==============
setup slack (func, ss)        +0.674 ns       +0.675 ns
hold slack (ff)               +0.115 ns       +0.115 ns
clk_core latency, skew (ss)   4.270, 0.649    4.270, 0.649
power                         113.16 mW       113.16 mW
static IR drop                0.60%           0.60%
DRC, router, LVS              clean           clean
============================  ==============  ==============

Revision 0's column is release_1's. The project's own checks on the same
database (``make eco-checks REVISION=eco3``) passed: scan shift 17 of 17
(every chain of revision 0, unchanged), four-state 9 of 9 on the patched
RTL, clock report 4 of 4. ``make eco-equiv REVISION=eco3`` proved the
routed netlist equivalent to the patched RTL.

After the run the final checks of the stages moved into a shared file
(``flow/database.tcl``). Revision 0's and revision 3's DEF, netlist and
GDS built with it are those of the signed-off run (a GDS stream carries
the date it was written, which differs).

Masks
-----

``make eco3-masks`` (``flow/mask_diff.py``) XORs revision 3's GDS with
revision 0's on each drawing layer of the kit's masks. It ran on
2026-12-22 on the two streams that release 1.1's run built (9 min 20 s,
6.5 GB); the same streams built in the working checkout gave the same
table. The table below is the script's report:

========  ======  =============  ==========
layer     gds     XOR area um2   XOR shapes
========  ======  =============  ==========
nwell     64/20   0              0
diff      65/20   0              0
tap       65/44   0              0
poly      66/20   0              0
nsdm      93/44   0              0
psdm      94/20   0              0
hvtp      78/44   0              0
npc       95/20   0              0
licon1    66/44   0              0
li1       67/20   0              0
mcon      67/44   1.6252         60
met1      68/20   299.3819       212
via       68/44   7.2450         322
met2      69/20   168.7416       314
via2      69/44   10.9600        274
met3      70/20   1871.0910      351
via3      70/44   16.4400        411
met4      71/20   741.1569       201
via4      71/44   0              0
met5      72/20   0              0
========  ======  =============  ==========

Every new mcon via lands inside li1 that the cell already draws, so the
li1 mask is revision 0's, and a revision 3 stepping needs new masks for
mcon to met4 only. The script stops on a stream without a single top
cell and on outlines that differ (both seen on planted inputs: the kit's
cell library as one stream, and a 1 um square named bauchi_jd).

Not covered
-----------

- The stage estimates a tap's load from the half perimeter of its pins,
  so a tap can still land at the slew limit. The stage's extraction and
  the sign-off command's electrical check are what hold the limit.
- The sign-off command's frozen check counts li1 among the layers that
  may change; the mask comparison above, not the sign-off command, shows
  that li1 is unchanged.
- The change is not carried into revisions 1 and 2 (doc/eco.rst).
