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
