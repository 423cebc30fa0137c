Core resets in the reciprocal phase
===================================

The divider in ``rtl/recip.sv`` writes each reciprocal word through a
registered request on port 0 of xc0 (hypothesis 0) or xc1 (hypothesis 1).
If such a request kept no reset, a core reset in the cycle of a write
would leave it on the port: the engine's clock stops with the reset, so
the request stays until the next slot starts the engine, and every AHB
access to that memory in between is ORed with it. A read then becomes a
write and returns a stale word. The interface specification leaves memory
contents undefined after a core reset, but a word written after the reset
must read back.

The sign-off testbench resets the core in the middle of a slot only
during hypothesis 1's beats, when the divider has finished, so it passed
with the reset of either request removed. ``tb/recip_reset/recip_reset_tb.sv``
tests this at the block's ports: run +hyp=H starts 23 slots of full16a at
one sample per cycle, resets the core in the reciprocals of hypothesis H
at one offset per slot, 23 consecutive offsets in all (one divider step),
and after each reset writes two words of every memory and reads them
back. The sign-off command runs it as an extra bench in its coverage and
mutants checks (``signoff/bauchi_jd.toml``, revision 0).

Where the resets fall
---------------------

``make recip-reset-spans`` on 2026-12-25 ran both runs with
``tb/recip_reset/spans.sv`` appended, a monitor of the divider's write
requests that only this measurement uses, and ``tb/recip_reset/spans.py``
printed, in clk_core edges after the edge that takes smp_sof:

======  ==============================  ============  =============  =================
run     reciprocal writes seen          resets after  reset in a     first reset after
                                        edges         write's cycle  the first write
======  ==============================  ============  =============  =================
+hyp=0  hypothesis 0 from 6,783, every  6,947 to      6,966          165 cycles
        23 cycles                       6,969
+hyp=1  hypothesis 1 from 10,277,       10,441 to     10,460         165 cycles
        every 23 cycles                 10,463
======  ==============================  ============  =============  =================

In the slots of +hyp=1 all 16 writes of hypothesis 0 were seen, at edges
6,783 to 7,128, so the sweep of +hyp=0 ends 158 cycles before the last of
them. With 16 codes at 23 cycles each, hypothesis 1's writes end at edge
10,622 (10,277 + 15 x 23), 158 cycles after the sweep of +hyp=1. Each
sweep thus stays inside its span if the schedule moves by up to 150
cycles either way.

Planted faults
--------------

``make recip-reset-bench-bad`` (in ``make ci``) removes the reset of one
request in a copy of the RTL and runs the bench on it, built in Verilator
as the sign-off command builds its benches. On 2026-12-25:

- xc0_p0 (line 96) without its reset: +hyp=0 BENCH FAIL, on read-backs of
  xc0 after the reset at 6,966; +hyp=1 BENCH PASS.
- xc1_p0 (line 98) without its reset: +hyp=0 BENCH PASS; +hyp=1 BENCH
  FAIL, on read-backs of xc1 after the reset at 10,460.

Each failing read returned 0x00000000 in place of the word written, since the read had become a write. The
unchanged RTL passes both runs (``make recip-reset-bench``). The reset of
the divider's read requests (xc0_p1, xc1_p1) was also removed once by
hand: the bench passed, since those requests stay on port 1, which no AHB
access uses, and only read.

The same two faults were planted by hand in copies of the patched RTL of
revisions 1, 2 and 3 (the source folders that ``make eco1``, ``eco2`` and
``eco3`` build), and each revision's own copy of the bench and cases ran on
them: each fault failed its own run alone, at the same reset as on
revision 0 (6,966 for xc0, 10,460 for xc1), and the unchanged RTL of each
revision passed both runs.

Sign-off checks
---------------

``signoff run signoff/bauchi_jd.toml --only
lock,design,bench,coverage,mutants`` with the extra bench: lock, design,
bench, coverage (lines 99.0%, branches 98.2%) and mutants (29 of 30, 20 of
20 in control logic, the same jd_seq survivor as before) passed; both extra
runs passed with no mutant on. The command's draw of mutants did not
include either request's reset, so the catch of these two faults rests on
the planted faults above. Revisions 1 to 3's sign-off configurations do not
run the extra bench.
