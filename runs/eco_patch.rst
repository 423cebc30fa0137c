ECO patch runs
==============

These runs built the two revisions (doc/eco.rst) from the routed database
of the frozen design, before their sign-off runs. Every figure is from
``flow/eco_patch.py`` (patch.txt) or from the ECO stage's own timing on
extracted wires (timing.txt, checks.txt), all on 2026-12-21.

Matching by structure
---------------------

The first version matched nets by the shape of their fan-in cone, with
buffers, drive strengths and inverter pairs ignored. Between the base
synthesis and the synthesis of the ECO 1 RTL it flagged 12,136 of the
register inputs as changed, 10,542 of them against the routed netlist, and
ran for 19 minutes. Synthesis restructures logic far from the change (the
enable of one clock gate came out as an or2 in one netlist and a nand2 in
the other), so shapes cannot be compared. The patch now matches nets by
their simulated function. With that, ECO 1 rewires exactly the 72 soft-bit
inputs of the six FIFO entries (6 x 12), copies 76 cells and takes 50 nets
from the database.

Timing of the copied logic
--------------------------

The first layout of ECO 1 repaired slew and load only::

    setup slow clk_core WNS -0.844 ns  TNS -43.592 ns  failing endpoints 66
    u_jd_engine.u_sb_out.stage_im[0] -> fifo_data[0][0]: 19 gates, 8.64 ns logic, 1.76 ns wire

The copied quantizer comes at the drive strengths that synthesis chose,
so setup repair was added, limited to the new cells and touched nets,
first on placement estimates and again on the extracted wires.

Placement of the new cells
--------------------------

The next runs put each new cell at the mean of the placed cells on its
nets. Cells whose nets held only new cells inherited a neighbour's
places, and ECO 2's new flops went next to an SRAM port register, so
that some new nets spanned up to 4.2 mm::

    eco2_cell_189/B1   0.75   14.51  -13.76 (VIOLATED)     max slew, placement estimate
    eco2: cells added 580

The new cells are now placed by repeated averaging over all cells on
their nets, new ones included, with the routed cells held in place, and a
new flop joins the nearest flop of its clock after that. The longest new
net then spans 403 um.

Register read path of ECO 2
---------------------------

The new field changes bits 8 to 10 of the register read data, whose input
in the routed netlist is one mux with the eight SRAMs' read data. The new
synthesis builds that mux differently, so it was copied whole and wired to
SRAM port registers across the die (42 cells, and most of 101 buffers).
Where a register input's new function only adds ones to the old one, or
only removes some, the patch now keeps the old net and ORs or ANDs it with
the cheapest term of the new cone that makes up the difference.

==========================  ==========  ==========  ===========  ===========
run                         copied      removed     cells added  setup WNS
==========================  ==========  ==========  ===========  ===========
ECO 1, estimates only       76          28          86           -0.844 ns
ECO 1, setup repair         76          28          103          +0.430 ns
ECO 1, averaged placement   76          28          84           +0.094 ns
ECO 2, mean placement       209         114         580          +0.061 ns
ECO 2, averaged placement   209         114         348          +0.094 ns
ECO 2, OR and AND terms     178         6           220          +0.094 ns
==========================  ==========  ==========  ===========  ===========

Cells added are counted against the revision before. The clk_core WNS of
ECO 2 is ECO 1's quantizer path, which ECO 2 does not touch.

A setup margin of 0.3 ns for the new logic, in place of the 0.05 ns of the
base flow, was tried on ECO 1. The repair on extracted wires then inserted
124 buffers, and hold repair changed a cell of the start, which the stage
refuses, so the base margin stays.

First sign-off of the revisions
-------------------------------

The layouts in the last rows above went through the sign-off command on
2026-12-21, both runs at once. Revision 1 passed. Revision 2 failed::

    FAIL  parasitics   13 of 68345 loaded nets have no or partial parasitics (unrouted or open?): _000557_, clknet_leaf_154_clk_core, ...
    FAIL  electrical   slew/func/ss_100C_1v60: 6 pins over; worst clkbuf_0__000557_/A 2.285 ns (at most 0.75)
    ERROR power        the parasitics do not fit the layout (instance u_csr.cfg_peak_range\[0\]$_DFFE_PP1P_:SET_B not found)
    ERROR routing      rules: openroad exited with -9

There were three causes:

- The 13 nets were exactly those on a pin of the three new flops. The
  patch named the flops with plain brackets, where the database keeps the
  brackets of every escaped netlist name escaped, so the extracted
  parasitics named them apart from the netlist. New cells and nets now
  take the escaped form.
- The new flops' asynchronous set took the root of the reset tree
  (net _000557_, between the reset mux and the tree's first buffer), since
  a flop that is not yet placed saw every net of that function at the same
  distance. The patch now joins such inputs after placement, to the
  nearest net of the same function (a tree leaf).
- The rules check of the routing was killed for memory while the other
  run was in its own heavy checks. ``make signoff`` now runs one
  configuration at a time.

Slew after routing
------------------

The ECO stage's own report on the final wires then showed new drivers at
or just over the 0.75 ns limit, which the repair before the last route had
judged to be inside it:

================================  ===========  ==========  ============
ECO stage                         cells added  setup WNS   slew misses
================================  ===========  ==========  ============
ECO 1, repair without margin      84           +0.104 ns   0
ECO 2, repair without margin      229          +0.104 ns   3 (0.76 ns)
ECO 1, base margins (20%)         88           +0.081 ns   4 (0.75 ns)
ECO 2, base margins (20%)         281          +0.081 ns   10 (0.79 ns)
ECO 1, and drive rounds           88           +0.028 ns   0
ECO 2, and drive rounds           283          +0.028 ns   0
================================  ===========  ==========  ============

Every row routes again only the nets whose pins changed since their last
route. The misses sat on new drivers whose nets were routed again after
the last repair (eco1_cell_39, an xor2_1 at 0.752 ns, was one of them),
and repair_design reported that it could not mend them. The stage now
uses the base flow's slew and load margins and then gives each new driver
above the limit less the margin the next drive strength, routes its nets
again and extracts, in up to three rounds. One round sufficed in both
revisions (eco1_cell_39 to xor2_2, and a buffer of each revision one size
up). Setup fell from +0.081 to +0.028 ns in the stage's report. The
worst path runs from stage_re[0] through the carry chain into the FIFO,
and the larger xor2 loads that chain (the COUT delay of _036194_ rose
from 1.02 to 1.07 ns). Cells added are
counted against the revision before, so revision 2 has 371 against
revision 0.

The stage's stop on a new driver above the limit was seen to fail once:
a copy of ``flow/eco.tcl`` with no drive rounds, run on revision 1's patch,
ended with::

    Error: eco_no_rounds.tcl, 262 eco: new drivers above the slew limit of 0.75 ns: eco1_cell_39 0.752 ns

A smaller patch of ECO 2
------------------------

Revision 2 added 283 cells against revision 1 (371 against revision 0,
of the 400 allowed), where the change is about 100 gates. The patch
report and the routed netlist gave two causes:

- The active decision of window 15 (``active_shifts[15]``) was copied
  whole, 178 cells, because the new synthesis merges the compare against
  E_max >> PEAK_RANGE into the threshold test, so no net of the new
  netlist carried the new compare alone.
- The read-back bits 8 to 10 were rectified with terms that read the SRAM
  port registers across the die, and repair then inserted 102 buffers
  (45 on placement estimates, 57 on the extracted wires), most of them on
  those nets and around the copied cone.

The second attempt keeps the base's logic where it can:

- The RTL patch marks ``near_peak`` with ``(* keep *)``, so that synthesis
  keeps the new compare as a net of its own.
- A difference term may now be joined with one database net: ORed where
  that net covers the ones that the term misses, or ANDed where it clears
  the zeros that the term leaves, the nearest net of the right function
  first. The read-back bits then take the old read mux and a term of two
  gates on PEAK_RANGE and the read decode.
- For ``active_shifts[15]`` the search found the new compare joined with
  the register's hold arm (near_peak OR NOT enable, ANDed into the old
  input), but the compare alone costs 150 of the whole cone's 153 cells,
  so the whole cone is still copied. A 27-bit shift by 0 to 7 and a
  27-bit compare, built for speed, come to about that size.

========================================  ==========  ===========  ==========  ==========
ECO 2 against revision 1                  copied      cells added  setup WNS   hold WNS
========================================  ==========  ===========  ==========  ==========
first attempt (signoff_5)                 178         283          +0.028 ns   +0.127 ns
kept compare, old terms                   168         252          not kept    not kept
kept compare, joined terms                165         198          +0.214 ns   +0.115 ns
========================================  ==========  ===========  ==========  ==========

The figures are the ECO stage's own. The last row also has the stage's
extraction as sign-off extracts and its setup margin of 0.25 ns (run
record "ECO stage timing against sign-off"), which revision 1 takes too,
with 87 cells added. Repair inserted 29 buffers in place of 102, the
drive rounds resized two new cells and antenna repair placed one diode.
Revision 2 now removes two cells of revision 1 where it removed six. The
whole sign-off run of the new revision 2 (``signoff run
signoff/bauchi_jd_eco2.toml --record``, 2026-12-22, 36 minutes) gave
SIGNOFF PASS (30 passed) with +0.215 ns of setup slack (func, ss),
+0.115 ns of hold (ff) and 284 cells added or moved against revision 0,
where the first attempt had 371. The smaller patch is kept. Both revisions' routed netlists were proved
equivalent to their patched RTL (``make eco-equiv``, scan_en held at 0).

The router also moved the wires of a few tree nets that pass the new
cells, with their pins unchanged: against the revision before, 2 leaf
nets of clk_core in revision 1, and 13 nets in revision 2 (7 of the
shift test's gated clock tree, 5 of the scan enable tree and 1 clk_core
leaf). The trees' cells, their connections and places stay, and
sign-off times the moved wires.
