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

End of a slot: drain order and CODE_MASK copy
---------------------------------------------

The second RTL change since the freeze mends a fault that the slot-end
testbench (``make slot-end-bench``) shows on the gated RTL of commit
df9e2c2 (28 ERROR lines). With 16 active codes and a CODE_MASK of one
low code, the engine still drained result words to sym0 and sym1 for up to 15 cycles after the
last beat of hypothesis 1. The slot had already ended there, so software
could rewrite CODE_MASK, which turned the remaining words into beats, or
access a symbol memory on the port that the drain was writing:

.. code-block:: text

   ERROR read at the slot end, cycle 160847: sym1: AHB request and unit request on port 0 in the same cycle
   ERROR read at the slot end, cycle 161405: sym1 word 118 (block 29, code 6) read 0xecdefcdb,
     expected 0x1ee4fcdb under mask 0xffffffff
   ERROR CODE_MASK 0xffff at the slot end, cycle 336872: beat of hypothesis 1, code 10, symbol 29,
     sb_last 0, 10 cycles after the last beat of hypothesis 1, before the next slot
   ERROR slot with the new CODE_MASK 0xffff, cycle 405647: sb_last 1 on beat 698 of 704 of hypothesis 0
   SLOT END FAIL

The drain served each lane's codes in ascending order over the active
codes and CODE_MASK, and only codes in CODE_MASK make a beat, so with a
partial mask the last beat was not the last write. The sign-off
testbench passed because none of its cases touches CODE_MASK or a symbol
memory in the first cycles after a slot. The change touches
jd_seq.sv and jd_engine.sv only:

- A pass 2 job drains a lane's codes outside CODE_MASK before those in
  it, so the last beat of a slot is also its last write.
- The engine copies CODE_MASK when it starts and works from the copy.

The slot latency stays at 24,308 cycles, since with a full mask the drain
order is unchanged. The sign-off testbench, the unit bench of the engine
and the gating testbench pass on the mended RTL, and the slot-end
testbench passes on eight slots with 2,024 beats and 960 memory words
checked. ``make slot-end-bench-bad`` runs it on a copy whose drain is
ascending again, which fails with the port 0 collision and the lost
write. Drained in the new order alone, with the live CODE_MASK, the
bench passes too, so the copy is a second guard.
