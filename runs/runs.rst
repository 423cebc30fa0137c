Runs
====

Every run that decided something, newest last. Slack is at the slow
corner (ss 1.60 V 100 C, 5% OCV, 3% setup uncertainty) unless the row says
otherwise. Hold before the clock tree is at ideal clocks. Overflow is the
global router's count of overflowing tracks. Cell area leaves out the
SRAMs. Each run's record is the .rst file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - clk_core WNS / TNS (ns)
     - clk_fabric WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - utilization
   * - sizing_4_lanes (sizing.rst)
     - 2026-12-21
     - synthesis
     - -3.61 / -2957 (netlist, before repair)
     - not reported
     - not run
     - not run
     - not run
     - 0.717 (56,123 cells)
     - not placed
   * - channel_100um (channel.rst)
     - 2026-12-21
     - global placement
     - not recorded
     - not recorded
     - not run
     - 18,123
     - not run
     - 0.717
     - not recorded
   * - channel_149um (channel.rst)
     - 2026-12-21
     - global placement
     - not recorded
     - not recorded
     - not run
     - 4,985
     - not run
     - 0.717
     - not recorded
   * - place_4_lanes (sizing.rst)
     - 2026-12-21
     - detailed placement
     - +0.594 / 0
     - +4.303 / 0
     - -0.000 (ideal clocks)
     - not run
     - not run
     - 0.717 (56,123 cells)
     - 51%
   * - place_3_lanes (placement.rst)
     - 2026-12-21
     - detailed placement
     - +0.484 / 0
     - +4.600 / 0
     - -0.000 (ideal clocks)
     - 929
     - not run
     - 0.596 (47,400 cells)
     - 50%
   * - mouths_ahb_north (route_congestion.rst)
     - 2026-12-21
     - detailed placement
     - -0.090 / -0.268 (recovery through the placement's reset chain)
     - +4.340 / 0
     - -0.000 (ideal clocks)
     - 551 planned reserves, 0 with the new ones after the tree
     - not run
     - 0.867 (with taps)
     - 50%
   * - clock_trees (clock_trees.rst)
     - 2026-12-21
     - clock trees and repair
     - +0.910 / 0 (estimate)
     - +4.271 / 0 (estimate)
     - +0.102 at ff, func and shift (estimate)
     - 0
     - not run
     - 0.886 (with taps)
     - 51%
   * - route_1 (route.rst)
     - 2026-12-21
     - detailed routing
     - +0.896 / 0
     - +4.416 / 0
     - +0.095 at ff, func and shift
     - 0
     - 0
     - 0.895 (with taps)
     - 51%
   * - route_3 (route.rst)
     - 2026-12-21
     - final (fill, GDS, views)
     - +0.653 / 0; sign-off +0.836
     - +4.401 / 0
     - +0.129; sign-off +0.121
     - 0
     - 0
     - 0.895 (with taps)
     - 51%
   * - route_5 (route.rst)
     - 2026-12-21
     - final (fill, GDS, views); sign-off slack, electrical and clocks pass
     - +0.439 / 0; sign-off +0.682 (func, ss)
     - +4.194 / 0
     - +0.126; sign-off +0.115 (ff)
     - 0
     - 0
     - 0.892 (with taps)
     - 51%
   * - signoff_1 (signoff_1.rst)
     - 2026-12-21
     - whole sign-off run on route_5, stopped in DRC
     - slack passes (48 items)
     - slack passes
     - slack passes
     - 0
     - not reached; antenna 1, LVS macro layout stale
     - 0.892 (with taps)
     - 51%
   * - signoff_2 (signoff_2.rst)
     - 2026-12-21
     - whole sign-off run, final layout
     - +0.674 / 0 (func, ss); +1.649 (shift)
     - slack passes
     - +0.115 (ff)
     - 0
     - 3 (npc.2 in the kit's deck); router 0
     - 0.826 (placed cells)
     - 50.8%
   * - signoff_3 (signoff_3.rst)
     - 2026-12-21
     - whole sign-off run after the NPC pair fix, and a rebuild from a clean clone
     - +0.674 / 0 (func, ss); +1.649 (shift)
     - slack passes
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.826 (placed cells)
     - 50.8%
   * - signoff_4 (signoff_4.rst)
     - 2026-12-21
     - make signoff from a clean checkout: SIGNOFF PASS, own checks pass
     - +0.674 / 0 (func, ss); +1.649 (shift)
     - slack passes
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.826 (placed cells)
     - 50.8%
   * - eco_patch (eco_patch.rst)
     - 2026-12-21
     - revisions 1 and 2 patched into the routed database, final wires
     - +0.028 / 0 (flow's report, both revisions)
     - +4.193 / 0 (flow's report)
     - +0.127 (fast, flow's report)
     - not run
     - 0 (router)
     - 88 and 283 cells added
     - 51.0%
   * - signoff_eco2 (signoff_5.rst)
     - 2026-12-21
     - whole sign-off run of revision 2: SIGNOFF PASS
     - +0.204 / 0 (func, ss)
     - slack passes
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.828 (placed cells)
     - not reported
   * - signoff_5 (signoff_5.rst)
     - 2026-12-22
     - make signoff from a clean checkout, revisions included: SIGNOFF PASS for all three, own checks pass
     - +0.674 (rev. 0), +0.204 (rev. 1 and 2)
     - slack passes
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.826, 0.826, 0.828 (placed cells)
     - 46.05% starting (floorplan check)
   * - sram_margin (sram_margin.rst)
     - 2026-12-22
     - read margin of the routed base at ss alone, up to an SRAM late derate of 10.53 (read time 5.00 ns after the falling edge, estimate)
     - +0.430 / 0 (flow's wires), worst read path +4.477 (+4.520 on sign-off's SPEF)
     - not reported
     - not run
     - not run
     - not run
     - not changed
     - not changed
   * - eco_aligned (eco_timing.rst)
     - 2026-12-22
     - revision 1 patched again, stage extraction as sign-off's, base setup margin
     - +0.054 / 0 (flow's report)
     - +4.169 / 0 (flow's report)
     - +0.115 (fast, flow's report)
     - not run
     - 0 (router)
     - 86 cells added
     - 51.0%
   * - eco_margin (eco_timing.rst, eco_patch.rst)
     - 2026-12-22
     - revisions 1 and 2 with a 0.25 ns setup margin for new logic, smaller ECO 2 patch
     - +0.214 / 0 (flow's report, both revisions)
     - +4.169 / 0 (flow's report)
     - +0.115 (fast, flow's report)
     - not run
     - 0 (router)
     - 87 and 198 cells added
     - 51.0%
   * - signoff_eco1_2 (eco_timing.rst)
     - 2026-12-22
     - whole sign-off run of revision 1 from eco_margin: SIGNOFF PASS
     - +0.215 / 0 (func, ss)
     - +4.160 (sign-off's report)
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.826 (placed cells)
     - not reported
   * - signoff_eco2_2 (eco_patch.rst)
     - 2026-12-22
     - whole sign-off run of revision 2 from eco_margin: SIGNOFF PASS, 284 cells added or moved
     - +0.215 / 0 (func, ss)
     - +4.160 (sign-off's report)
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.828 (placed cells)
     - not reported
   * - release_1 (release_1.rst)
     - 2026-12-22
     - release 1.0: make signoff from a clean checkout of 9f3f247 without --record: SIGNOFF PASS for all three, record check passes, own checks pass
     - +0.674 (rev. 0), +0.215 (rev. 1 and 2)
     - +4.160 (sign-off's report, all three)
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.826, 0.826, 0.828 (placed cells)
     - 46.05% starting (floorplan check)
   * - eco3 (eco3.rst)
     - 2026-12-22
     - revision 3, revision 0 changed in metal on 15 spares of u_csr, 30 nets routed again: SIGNOFF PASS, frozen base layers, equivalent
     - +0.675 / 0 (func, ss); new paths +3.05
     - +4.160 (sign-off's report)
     - +0.115 (ff); new paths +0.48
     - 0
     - 0 (kit's deck and router)
     - 0.826 (placed cells, as revision 0)
     - as revision 0
   * - release_1_1 (release_1_1.rst)
     - 2026-12-22
     - release 1.1: make signoff from a clean checkout of cc382af without --record: SIGNOFF PASS for revisions 0 to 3, record check passes on all four, own checks pass; revisions 1 to 3 proved equivalent to their RTL
     - +0.674 (rev. 0), +0.215 (rev. 1 and 2), +0.675 (rev. 3)
     - +4.160 (sign-off's report, all four)
     - +0.115 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.826, 0.826, 0.828, 0.826 (placed cells)
     - 46.05% starting (floorplan check)
   * - density (density.rst)
     - 2026-12-23
     - the kit's density deck on release_1_1's GDS of revisions 0 to 3: no marker, at most 24.3% (met1)
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - 0 density markers
     - as release_1_1
     - as release_1_1
   * - ndr_spacing (ndr_spacing.rst)
     - 2026-12-23
     - the clock trees' rule spacing on release_1_1's routed DEF of revisions 0 to 3: no place nearer than the rule outside 14 tapered segments
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - as release_1_1
     - 0 rule spacing places
     - as release_1_1
     - as release_1_1
   * - clock_schedule (clock_schedule.rst)
     - 2026-12-23
     - clk_core clock schedule: SRAM trunk, delay line, leaves at 0.21 ns; 22 routed attempts on the finish stage's extraction, 7 layouts on sign-off's timing and power
     - +0.916 (chosen layout, sign-off)
     - +4.331 (sign-off's report)
     - +0.128 (ff)
     - 0
     - not run on the attempts
     - 0.821 (placed cells)
     - 46.05% starting (floorplan check)
   * - signoff_6 (signoff_6.rst)
     - 2026-12-23
     - make signoff --record on the clock schedule: SIGNOFF PASS for revisions 0, 1 and 3, revision 2 failed the clock-pin slew limit (154.5 ps); own checks pass on all four; revisions 1 to 3 equivalent to their RTL
     - +0.916 (rev. 0), +0.279 (rev. 1 and 2), +0.916 (rev. 3)
     - +4.331 (sign-off's report, all four)
     - +0.128 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.821, 0.821, 0.823, 0.821 (placed cells)
     - 46.05% starting (floorplan check)
   * - signoff_6_eco2 (signoff_6.rst)
     - 2026-12-23
     - revision 2 built again with its new flops spread over leaves, signed off alone with --record: SIGNOFF PASS (30 checks, clock-pin slew 144.2 ps at tt), own checks pass, equivalent to its RTL
     - +0.279 / 0 (func, ss)
     - +4.331 (sign-off's report)
     - +0.124 (ff)
     - 0
     - 0 (kit's deck and router)
     - 0.823 (placed cells)
     - 46.05% starting (floorplan check)
   * - release_1_2 (release_1_2.rst)
     - 2026-12-23
     - release 1.2: make signoff from a clean checkout of c7f8126 without --record: SIGNOFF PASS for revisions 0 to 3, record check passes on all four, own checks pass; revisions 1 to 3 proved equivalent to their RTL; clock baseline, mask comparison and density equal to the build folder's
     - +0.916 (rev. 0), +0.279 (rev. 1 and 2), +0.916 (rev. 3)
     - +4.331 (sign-off's report, all four)
     - +0.124 (ff, rev. 2), +0.128 (others)
     - 0
     - 0 (kit's deck and router)
     - 0.821, 0.821, 0.823, 0.821 (placed cells)
     - 46.05% starting (floorplan check)
   * - signoff_7 (signoff_7.rst)
     - 2026-12-24
     - revision 0 laid out anew with the slot-end mend, revisions 1 to 3 built on it; sign-off with --record: SIGNOFF PASS for all four, own checks pass; eco-equiv of revision 1 inconclusive
     - +0.846 (rev. 0), +0.543 (rev. 1), +0.378 (rev. 2), +0.846 (rev. 3)
     - +4.567 (sign-off's report, all four)
     - +0.160 (ff, all four)
     - 0
     - 0 (kit's deck and router)
     - 0.844, 0.845, 0.847, 0.844 (placed cells)
     - 46.05% starting (floorplan check)
   * - reciprocal_resets (reciprocal_resets.rst)
     - 2026-12-25
     - bench of core resets in the reciprocal phase: both runs pass on the RTL of revisions 0 to 3 and each fails on its planted lost reset; the sign-off command's lock, design, bench, coverage and mutants checks pass with it as an extra bench
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not run
     - not a layout run
     - not a layout run
