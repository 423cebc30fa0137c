First whole sign-off run
========================

The first whole ``signoff run signoff/bauchi_jd.toml`` ran on the layout
of route_5 (route.rst), in both modes at every corner. It was stopped in
the DRC deck after 47 minutes, once the two failures below showed that
the GDS it was checking had to be streamed again.

Checks that passed: lock, design, size, bench (12 runs), coverage,
structure, equiv, crossings, mutants (29 of 30 and 20 of 20), gatesim (24
runs on the synthesized and the final netlist), grid, macros, placement,
parasitics, electrical, slack (48 items), corners, power, clocks,
exceptions, constrained, sdc, ir, rtl and routing. Not reached: drc,
goals, record.

Failures::

    FAIL  antenna      0 of 1 items passed, 409 s
            fail nets: 1 nets break an antenna rule: net6942 on met3 at
            _060341_/A1 (ratio 400.00, at most 400.00)
    FAIL  lvs          8 of 9 items passed, 1933 s
            fail gds/macros: 1 macros differ from their own GDS files:
            sky130_sram_2kbyte_1rw1r_32x512_8

- The antenna net sat exactly on the allowed side-area ratio of met3. The
  flow's own check passes a ratio equal to the limit, and the finish
  stage had routed 168 repaired nets again after the route stage's diodes
  went in. The finish stage now puts diodes in once more, with the route
  stage's 30% margin, after that re-route (13 diodes on the next layout),
  and the router joins them.
- The SRAMs in the GDS were their LEF abstracts (a few shapes on met3 and
  met4, no sub-cells), because the SRAM's LEF names no FOREIGN cell and
  the merge then drew the macro from the LEF. The merge now takes every
  macro from the GDS files by name. A comparison of the new GDS with the
  kit's SRAM layout finds the same 18 sub-cells and the same shape count
  on every layer.

Not checked in this run: the kit's DRC deck (stopped), and the goals and
record checks, which come at the end.
