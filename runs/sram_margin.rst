SRAM read margin at the slow corner
===================================

``make sram-margin`` times the routed base (build/bauchi_jd/final/bauchi_jd.odb
and the finish stage's max.spef) at ss 1.60 V 100 C alone, with the
functional SDC and propagated clocks. It raises the SRAMs' late cell derate
from the SDC's 1.10 in whole steps, then halves the step down to 0.001,
until the first read path fails. Read paths are the setup paths through
the 512 dout0 and dout1 pins of the eight macros. Every figure rests on the
macro's typical 25 C view, the only one the kit has, so all are estimates.

The view gives dout as a falling_edge arc of clk0 and clk1, so a read is
launched at the falling edge of clk_core (6.104 ns) and captured in
p0_rdata or p1_rdata at the next rising edge. The report shows it as
``clock clk_core (fall edge)``. The macro's part is its clock pin to dout
arc as timed, with the derate. On the flow's wires the ten worst read
paths run from g_mem[4].u_sram.u_macro/dout1[n] to
g_mem[4].u_sram.p1_rdata[n]:

====  ==========  ===============  ====  ==========  ===============
n     slack (ns)  macro part (ns)  n     slack (ns)  macro part (ns)
====  ==========  ===============  ====  ==========  ===============
31    +4.4767     0.5223           2     +4.5627     0.4273
5     +4.5595     0.4310           9     +4.5627     0.4325
3     +4.5614     0.4285           6     +4.5627     0.4280
7     +4.5617     0.4291           4     +4.5627     0.4274
1     +4.5620     0.4280           0     +4.5628     0.4272
====  ==========  ===============  ====  ==========  ===============

==================================  ================  ==================
figure                              flow's max.spef   sign-off's SPEF
==================================  ================  ==================
worst read slack at derate 1.10     +4.477 ns         +4.520 ns
last passing derate                 10.529            10.454
macro read time, from falling edge  5.00 ns           5.05 ns
macro read time, from rising edge   11.10 ns          11.16 ns
==================================  ================  ==================

The limit is dout1[31] of g_mem[4] in both runs, whose wire runs 51 um to
its register and carries an antenna diode (18 fF, against 3 fF on dout1[5]).
Every other read path keeps 0.85 ns or more at the last passing derate.
The view has no delay arcs besides the two read arcs, so nothing else moves
with the derate. Setup into the macro inputs stays at +10.19 ns, the worst
other path at +0.430 ns, and at the first failing derate only that one
read endpoint fails.

The family's only 100 C figures belong to the 32x256 macro's TT 1.8 V
100 C view, 5.92, 6.30 and 7.83 ns at 1.7, 6.9 and 27.6 fF. They are
falling_edge arcs as well and compare with our 5.00 ns, not with 11.10 ns.
At 18 fF that table gives about 7.1 ns, so a slow view like it would fail
every read path at ss by 1 to 2 ns. The kit has no datasheet.

Sign-off's setup report lists no read path, but its sta.tsv (func,
ss_100C_1v60) gives +4.520 ns for the same path, 0.044 ns above our run.
The script on sign-off's own SPEF (SRAM_MARGIN_SPEF) gives +4.520 ns and
matches sign-off's ten worst read paths to 0.001 ns, so the gap lies in the
parasitics. Sign-off extracts with the open extractor, which gives the
clock nets other capacitances than the router's (run record "ECO stage
timing against sign-off"), and its wires delay the launching clock by
0.19 ns and the capturing one by 0.23 ns. The margin moves by 0.05 ns of
read time.

The script stopped with exit code 1 on a missing SPEF, on a SPEF with
another divider and on one that annotated a single net. Hold, the fast
corner and the slower dout slew of a real slow view were not checked.
