RTL freeze
==========

The RTL is frozen at commit 1267e57, the last commit that changed
``rtl/``. The second whole sign-off run (signoff_2.rst) asked for no RTL
change: bench, coverage, mutants, equivalence, the RTL comparison,
crossings, structure and gate-level simulation all passed on it. Later
RTL changes need a reason from a report, a review or a failing test.

=================================  =====================================
figure                             value
=================================  =====================================
NUM_LANES                          3
synthesized cells                  47,392 (sign-off size check)
synthesized cell area              0.596 mm2 (2,872,247 um2 with SRAMs)
SRAM area                          2,276,308 um2
starting utilization               46.05%
die outline                        5048.50 x 1262.08 um
die_area_um2                       6,371,610.88
core                               5028.26 x 1240.32 um
=================================  =====================================

The outline is held by goals on die_area_um2, die_width_um and
die_height_um in signoff/bauchi_jd.toml until it joins the locked
limits.

Release 1.3: clock gates for the waiting phase
----------------------------------------------

The subframe power measurement (run record subframe_power, run
release_1_2) is the reason for the first RTL change since the freeze.
While the block waits for the next slot, 80.6% of each subframe, it takes
60.95 mW at tt without the SRAM allowance, 92.5% of its capture power:
the SRAM clock pins 36.2 mW, the clock tree 11.0 mW, the engine's ungated
flops 7.2 mW and code_alloc 1.4 mW, none of which has work to do. The
change adds clock gates for the engine, code_alloc and each memory (plan
"bauchi_jd power"), and touches bauchi_jd.sv, jd_engine.sv and
code_alloc.sv only. NUM_LANES, the outline and the function stay as they
are, and the sign-off testbench and its cases are unchanged.
