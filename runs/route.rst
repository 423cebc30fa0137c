Routing and the finished block
==============================

The route stage (flow/route.tcl) routes globally with the adjustments of
route_congestion.rst, stops on any overflow, repairs slew, load, setup and
hold on the global routes, puts in antenna diodes with a 30% margin under
the allowed ratios, and routes in detail. The finish stage
(flow/finish.tcl) repairs again on the route stage's extraction, routes
the nets that repair touched, fills the rows, checks and writes the final
database, DEF and netlist. Timing in both stages is on extracted wires,
max RC (the kit's calibre rules) at the slow scenes and min RC at the fast
ones, func and shift each at ss_100C_1v60 and ff_n40C_1v95.

Runs
----

Five layouts were routed, each from the same placement.

- route_1: first route. Zero overflow, 0 router violations after 9
  iterations (30 s), 0 antenna violations. One net of 1.3 mm, driven by a
  clkinv_16 to four nor2 loads, came out at 0.77 ns of slew against the
  0.75 ns limit on extraction, though repair on the global routes had
  taken 10% of margin.
- route_2 and route_3: 20% of margin on slew and load. The same net stayed
  at 0.78 ns, and the constant input of the reset synchronizer (a tie cell
  with a long wire) came out at 1.63 ns. Margins alone cannot follow
  extraction, so the finish stage now reads the route stage's SPEF,
  repairs on it, drops the wires of every net whose cells were added,
  resized or moved, and lets the router rebuild them (168 nets, under 2 s
  of routing). The finished block then had no slew, load or fanout
  violation in the flow's report.
- route_3 at sign-off (signoff run --only slack,electrical,clocks): slack
  and clocks passed, setup +0.836 ns and hold +0.121 ns. Electrical failed
  on 456 pins at ss_100C_1v60, all on the scan enable tree::

      fail slew/func/ss_100C_1v60: 456 pins over; worst
      clkbuf_5_2_0_scan_en_buffered158/A 1.984 ns (at most 0.75)

  The SDC holds scan_en and test_mode by case analysis in both modes, so
  the flow's timer saw a constant there and neither repaired nor reported
  those nets, while sign-off checks them. The tree had also been built at
  the clocks' leaf slew and had 4,987 buffers.
- route_4: control trees at 0.45 ns of leaf slew (53 and 356 buffers).
- route_5: the flow repairs and reports slew and load with scan_en and
  test_mode live (with_control_nets_live in flow/modes.tcl), also right
  after the control trees are built. The clock-tree stage found 24 slew
  and 2 load violations there and mended them.

========================================  ==========  ==========  ===========
figure                                    route_1     route_3     route_5
========================================  ==========  ==========  ===========
global route overflow (first route)       0           0           0
router violations, final check            0           0           0
antenna violations                        0           0           0
clk_core setup WNS, slow (flow)           +0.896      +0.653      +0.439
clk_fabric setup WNS, slow (flow)         +4.416      +4.401      +4.194
clk_core setup WNS, shift slow (flow)     +1.899      +1.880      +1.536
hold WNS, fast, both modes (flow)         +0.095      +0.129      +0.126
slew violations in the flow's report      1           0           0
sign-off setup / hold slack               not run     +0.836 /    +0.682 /
                                                      +0.121      +0.115
sign-off electrical                       not run     456 pins    pass
sign-off clocks                           not run     pass        pass
========================================  ==========  ==========  ===========

Sign-off (signoff run --only slack,electrical,clocks) of route_5 read the
final DEF, extracted it afresh and timed each mode at each corner:

=============  =================  ================
mode, corner   setup slack (ns)   hold slack (ns)
=============  =================  ================
func, ss       +0.682             +0.353
func, tt       +3.344             +0.181
func, ff       +4.214             +0.115
shift, ss      +1.650             +0.353
shift, tt      +6.800             +0.181
shift, ff      +8.820             +0.115
=============  =================  ================

It gave 4.27 ns of clock latency and 0.649 ns of clock skew (the gated
branches against the free ones; both equal the clock report's slow-corner
mean and skew of clk_core on the sign-off extraction, integration notes,
section "Clock insertion delay"), 0.194 ns of port skew, and 103.5 ps of
clock-pin slew at the typical corner, the corner at which the command
judges that slew. The flow read setup 0.24 ns more
pessimistic than sign-off and hold within 0.011 ns.

No failing endpoint in any scene in any of these runs, so TNS is 0. All
five start from the same placement, and the spread of clk_core's WNS
(0.44 to 0.90 ns) comes from the repairs of the later stages and the
router.

The worst clk_core setup path of route_5 at the slow corner is logic in
resp_build, an adder chain of full adders and and-or cells from
in_negate to partial_re, with the capture flop on the clock-gated branch
(about 0.4 ns earlier than the launch flop, partly given back by
reconvergence pessimism).

Run times on 8 threads: clock trees and repair 68 s, route 81 s (30 s of
it detailed routing), finish 40 s, GDS 15 s, views about 60 s.

Not checked here: DRC and LVS by the kit's decks, the grid, IR drop,
power, equivalence of the routed netlist and the gate-level bench. The
GDS is streamed but not compared with the database. The SRAM timing
rests on its typical view, so every path through it is an estimate.
