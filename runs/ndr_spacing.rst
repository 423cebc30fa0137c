Spacing of the clock trees' rule
================================

The clock tree builder gives the upper 31 nets of clk_core's and
clk_fabric's trees its non-default rule CTS_NDR_0, whose spacing is 0.40,
0.64, 0.705 and 1.24 um on met1 to met4. The sign-off command's routing
check notes that it holds such nets to the LEF's spacing only, so this
spacing had not been checked.

``make ndr-spacing`` (``flow/ndr_spacing.py``) reads the routed DEF with
net names, takes each rule net's wires, pins and vias, and looks for
another net's wire, pin or via (supply nets included) nearer than the
rule's spacing. The router tapers a rule net to the default width and
spacing where it meets a pin and marks those segments TAPER, so a place
within 0.2 um of a tapered segment is counted apart. Cells' own shapes are
left out, since the rule is one of wire to wire. It fails on any place
outside the tapers.

It ran on 2026-12-23 on release 1.1's routed DEF of each revision, about
30 s each:

=====  ==========  =========  ======  ================
layer  spacing um  rule nets  places  places on tapers
=====  ==========  =========  ======  ================
met1   0.400       11         0       5
met2   0.640       31         0       7
met3   0.705       31         0       2
met4   1.240       27         0       0
=====  ==========  =========  ======  ================

The four revisions gave the same table. The 14 places on tapers keep 0.20
to 0.67 um, above the LEF's minimum on each layer, against signal nets,
one tree net and, once, a via of the vssd1 grid. The first of them
(clknet_7_1_0_clk_core against net3311 on met1) was traced in the DEF: a
TAPER segment at y = 540.43 um and net3311's wire at y = 540.77 um, both
0.14 um wide, leave 0.20 um.

``make ndr-spacing-bad`` runs the check on a copy of revision 0's DEF with
the TAPER marks removed. It then reported the same 14 places as nearer
than the rule and failed, as it must.

Not covered: spacing to cells' own pins and obstructions, and the tapers'
exact extent (a 0.2 um margin stands in).
