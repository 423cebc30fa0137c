bauchi_jd congestion and timing fixes
=====================================

bauchi_jd is one flat block on sky130hd with 47,392 synthesized cells at
three lanes and eight 512x32 SRAMs in two rows of a 4:1 strip
(5048.50 x 1262.08 um), routed on met1 to met4, with clk_core at
81.92 MHz and clk_fabric at 52 MHz. It closed in the run signoff_5, a
``make signoff`` from a clean checkout that gave SIGNOFF PASS for
revision 0 and both revisions. Revision 0 has +0.674 ns of setup slack
(func, ss) and +0.115 ns of hold (ff). Revisions 1 and 2 were patched
again since and have +0.215 ns of setup and +0.115 ns of hold (runs
signoff_eco1_2 and signoff_eco2_2). Paths through the SRAMs rest
on the macro's typical-only view, so their slack is an estimate. The
reports and variants behind each fix are in the run records in
``runs/``. The before and after figures of a row can come from different
netlists or stages, and the text says where.

=========================  =======================  ========  =========  ===============================
fix                        figure                   before    after      runs
=========================  =======================  ========  =========  ===============================
channel width              overflow (tracks)        18,123    929        channel_100um, place_3_lanes
AHB pins, mouth blockages  overflow (tracks)        929       551        place_3_lanes, mouths_ahb_north
router reserves            overflow after the tree  767       0          mouths_ahb_north, route_1
core reset tree            recovery slack           +0.48 ns  +2.54 ns   place_3_lanes, clock_trees
scan enable tree           pins over slew limit     456       0          route_3, route_5
hold repair, both modes    worst hold slack         -0.07 ns  +0.115 ns  clock_trees, signoff_5
repair on extraction       slew violations          1         0          route_1, route_5
NPC pair check             npc.2 markers            3         0          signoff_2, signoff_3
ECO drive rounds           slew misses, rev. 1 / 2  4 / 10    0 / 0      eco_patch
=========================  =======================  ========  =========  ===============================

Congestion
----------

- Channel width. Port 0 of a group's four memories crosses the channel's
  mouth at the centre, 335 nets as placed. With the first plan's 100 um
  the four-lane netlist overflowed by 18,123 tracks (192% at the mouth),
  and with 149 um by 4,985. At 197.56 um the three-lane netlist left 929
  (run record "Channel between the SRAM rows").
- AHB pins. Nearly all of that overflow lay in the west channel, because
  the AHB pins spread over the whole west edge put the slave and the
  bridge's fabric side at channel height. With the AHB pins, clk_fabric
  and rst_fabric_n on the north part of the west edge it fell to 667.
- Channel mouths. A partial blockage of 25%, 150 um deep, in front of
  each mouth (MOUTH_MAX_DENSITY, MOUTH_DEPTH) brought it to 551, and one
  of 15% over the middle of each channel (CHANNEL_MAX_DENSITY) leaves its
  edges to the port register strips. A lower placement density spread
  logic into the channel strips (2,078 tracks at 0.35), so the density
  stays (run record "Congestion at the west channel", section Fix).
- Router reserves. The rest sat on met1 and met3 inside the channel.
  The planned reserves (met1 0.45, met2 0.35, met3 0.10, met4 0.10) left
  767 tracks at the clock tree stage, and 0.20, 0.30, 0 and 0.05 left
  none. A reserve cut in the centre alone moved 197 tracks to the
  mouths. The route stage has met no overflow at its first global route
  since (run record "Congestion at the west channel", section Fix).

Port registers at the SRAM pins
-------------------------------

Each SRAM pin's net weighs 20 times a plain net in placement
(PORT_NET_WEIGHT), so that the wrapper's register stands next to the
pin. As placed, 117 to 121 of each macro's 121 pins have their own
register at a mean distance of 12 to 15 um (run record "Placement at
three lanes"). The SRAM's view asks for 0.04 ns of slew on its address
and mask pins, which no cell of the kit drives, so the SDC holds them to
0.75 ns and the sign-off configuration lists them with that reason.
Electrical has passed at sign-off since route_5 (run record "Routing and
the finished block").

Reset and scan enable trees
---------------------------

Placement repair had strung the core reset to its 1,899 pins as a chain
of 270 buffers, 46 deep, with +0.48 ns of recovery slack at ideal clocks,
and scan_en as a chain of 1,265 cells, 27 deep. The clock tree stage
removes both chains and builds a tree for each (53 buffers, 6 deep, and
356, 7 deep) at 0.45 ns of leaf slew, where the clocks' leaf slew had
given scan_en 4,987 buffers. Recovery is now +2.54 ns on extracted wires
(run record "Clock, reset and scan enable trees"). Because the SDC holds
scan_en by case analysis, the flow at first neither repaired nor
reported its tree, and sign-off found 456 pins over the slew limit. The
flow now repairs and reports slew and load with the control nets live
(run record "Routing and the finished block").

Hold repair
-----------

After the tree both modes are loaded at both corners, so that hold
repair (to +0.1 ns) sees the scan paths too. The worst hold slack went
from -0.07 ns to +0.10 ns on placement estimates (run record "Clock,
reset and scan enable trees"), and sign-off measures +0.115 ns at ff
(run record "Sign-off of revision 0 and both revisions from a clean
checkout").

Slew margins
------------

- Base flow. One net of 1.3 mm came out at 0.77 ns against the 0.75 ns
  limit with 10% of slew margin, and at 0.78 ns with 20%. The finish
  stage keeps SLEW_MARGIN and CAP_MARGIN at 20, repairs again on the
  route stage's extraction and routes the 168 touched nets again (run
  record "Routing and the finished block").
- ECO stage. New drivers came out at or just over the limit after a
  revision's last route. Without margin, revision 2 had 3 misses (0.76 ns),
  and with the base margins revision 1 had 4 and revision 2 had 10
  (0.79 ns). The stage now gives each new driver still above the limit
  less the margin the next drive strength, in up to three rounds of
  routing and extraction. One round cleared both revisions, and the
  stage stops if a new driver stays above the limit. Revision 2's new
  flops take their set from the nearest reset tree leaf, since the root
  net's slew reached 2.285 ns at its first sign-off (run record "ECO
  patch runs", sections "First sign-off of the revisions" and "Slew
  after routing").

NPC spacing
-----------

The kit's deck found three npc.2 markers where an and2_0 abuts an
o21ai_0, whose NPC shapes then stand 0.16 um apart against 0.27 um. The
router's checker does not know the rule (run record "Second whole
sign-off run"). The finish stage now checks every abutting pair and pads
the right-hand cell of a failing pair by one site. It found exactly those
three pairs among 527,129, and the deck then found no marker (run record
"Third whole sign-off run", section Cause and fix).

Revisions and hand-off
----------------------

- SRAM read margin. Every read path rests on the macro's typical view
  with a 10% late derate. On the routed base at ss the read paths meet
  setup up to a clock to dout time of 5.0 ns after the falling edge
  (derate 10.5), against the family's 100 C figures of 5.9 to 7.8 ns. No
  design change was made, and the figure stands in the integration notes
  (run record "SRAM read margin at the slow corner").
- ECO stage timing. The stage read revision 1's worst path at +0.028 ns
  where sign-off read +0.204 ns, because the router's extractor gave the
  clock nets other capacitances. The stage now extracts as sign-off does,
  and its figure equals sign-off's. The new logic is repaired to 0.25 ns
  of setup margin, since the kept cells of its paths are frozen (run
  record "ECO stage timing against sign-off").
- ECO 2's patch. Revision 2 added 283 cells, most of them a copied cone
  and 102 repair buffers on read-back terms that reached SRAM port
  registers. Difference terms joined with one database net, and the new
  compare kept as its own net, bring it to 198 (run record "ECO patch
  runs", section A smaller patch of ECO 2).
