bauchi_jd interface
===================

bauchi_jd takes one HS-SCCH timeslot of samples per subframe from the RF
front end, sends tagged soft bits of two allocation hypotheses to the
channel decoder, and takes back the decoder's CRC verdict. Software sets
it up and reads its status and memories over AHB-Lite. The arithmetic
behind every value is in the specification (``plan.rst``).

Ports
-----

==================  ===  =====  ==========  ============================================
port                dir  width  clock       description
==================  ===  =====  ==========  ============================================
clk_core            in   1                  81.92 MHz core clock
clk_fabric          in   1                  52 MHz AHB clock, asynchronous to clk_core
rst_core_n          in   1      async       core reset, active low
rst_fabric_n        in   1      clk_fabric  AHB bus reset (HRESETn), active low,
                                            released synchronously to clk_fabric
ahb_hsel            in   1      clk_fabric  slave select
ahb_haddr           in   16     clk_fabric  byte address
ahb_htrans          in   2      clk_fabric  IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite          in   1      clk_fabric  write
ahb_hsize           in   3      clk_fabric  0 byte, 1 halfword, 2 word
ahb_hwdata          in   32     clk_fabric  write data, in the data phase
ahb_hready          in   1      clk_fabric  previous transfer complete on the bus
ahb_hreadyout       out  1      clk_fabric  this slave's transfer complete
ahb_hresp           out  1      clk_fabric  0 OKAY, 1 ERROR
ahb_hrdata          out  32     clk_fabric  read data
irq                 out  1      clk_fabric  interrupt, active high level
scan_en             in   1                  scan shift enable, 0 in functional mode
test_mode           in   1                  test mode, 0 in functional mode
scan_in             in   8                  scan chain inputs (chain 7 on clk_fabric)
scan_out            out  8                  scan chain outputs
smp_valid           in   1      clk_core    sample valid
smp_sof             in   1      clk_core    chip 0 of the HS-SCCH timeslot
smp_i               in   12     clk_core    sample, real part
smp_q               in   12     clk_core    sample, imaginary part
sb_valid            out  1      clk_core    soft-bit beat valid
sb_ready            in   1      clk_core    decoder takes the beat
sb_hyp              out  1      clk_core    hypothesis of the beat
sb_code             out  4      clk_core    code k (0 to 15)
sb_sym              out  6      clk_core    symbol (0 to 43)
sb_soft_i           out  6      clk_core    soft value of the first bit
sb_soft_q           out  6      clk_core    soft value of the second bit
sb_last             out  1      clk_core    last beat of the hypothesis
vd_valid            in   1      clk_core    verdict valid, one cycle per verdict
vd_hyp              in   1      clk_core    hypothesis of the verdict
vd_pass             in   1      clk_core    CRC passed
kept_valid          out  1      clk_core    a hypothesis is kept
kept_hyp            out  1      clk_core    the kept hypothesis, else the one kept last
==================  ===  =====  ==========  ============================================

Every output is driven from a register. scan_in and scan_out serve only
the scan chains, which are inserted after synthesis. In functional mode
scan_out carries no meaning.

Samples
-------

A sample is taken in each clk_core cycle with smp_valid high. smp_sof is
read only with smp_valid.

- With CTRL.ENABLE set and no slot in progress, a sample with smp_sof
  starts a slot and is chip 0. The slot is then in progress until its
  last soft bit has been accepted (with an empty CODE_MASK, until the
  passes of hypothesis 1 end), or until a core reset.
- The next 863 valid samples are chips 1 to 863. Samples beyond chip 863
  are ignored.
- The slot is no longer in progress for a smp_sof in the cycle in which
  the last beat of its hypothesis 1 is transferred, so that smp_sof
  starts the next slot.
- A sample with smp_sof while a slot is in progress, whatever
  CTRL.ENABLE, starts nothing and sets FLAGS.SOF_DROPPED. If the slot is
  still being captured, the sample is taken as its next chip.
- With CTRL.ENABLE clear and no slot in progress, or while a slot is in
  progress and captured, samples are ignored. Clearing ENABLE does not
  stop a slot in progress or its capture.
- Samples may come in any cycle, at most one per cycle. The latency
  budget holds at the front end's rate of one chip every 64 cycles.
  Faster samples are taken, but the passes then wait for the earlier
  stages and the budget does not apply.

Soft bits
---------

A beat is transferred in a cycle with sb_valid and sb_ready both high.
Once sb_valid is high, it and the beat's fields stay unchanged until the
beat is transferred. With sb_ready held high, beats waiting in the block
leave one per cycle.

- For each hypothesis, exactly 44 beats are sent for each code in
  CODE_MASK, one per symbol. A code that the hypothesis does not have
  gives zero soft values. Codes outside CODE_MASK are not sent. With an
  empty CODE_MASK no beat is sent.
- All beats of hypothesis 0 come before any beat of hypothesis 1.
  Within a hypothesis the order of the beats is free. It follows the
  lane schedule and the decoder sorts them by their tag (sb_code,
  sb_sym).
- sb_last is set on the last beat of each hypothesis and on no other.
- The slot's latency is counted from the cycle in which chip 863 is
  taken to the cycle in which the last beat of hypothesis 1 is
  transferred. With 16 active codes in both hypotheses, the full code
  mask, samples at one per 64 cycles and sb_ready high, it is at most
  30,000 cycles.
- A core reset drops sb_valid at once. The beat that was offered is lost.

Verdict
-------

A verdict is offered with vd_valid high for one cycle. A hypothesis is
eligible for a verdict once its beat with sb_last has been transferred
and until the next accepted smp_sof or core reset. A hypothesis with an
empty CODE_MASK never becomes eligible.

- A verdict for an eligible hypothesis that has had no accepted verdict
  since it became eligible, while no hypothesis is kept, is accepted. Its
  outcome is recorded in register VERDICT.
- The first accepted verdict with vd_pass set makes its hypothesis kept:
  kept_valid rises and kept_hyp shows the hypothesis at most 3 cycles
  after the verdict's cycle.
- Every other verdict is dropped and sets FLAGS.VERDICT_DROPPED: one for
  a hypothesis that is not eligible, a second verdict for a hypothesis,
  and any verdict once a hypothesis is kept.
- A verdict is judged against the state after every event of its own
  cycle. The transfer of a last beat in the same cycle makes the
  hypothesis eligible for it, and a smp_sof accepted in the same cycle
  ends the eligibility, so that verdict is dropped.
- kept_valid falls in the cycle after the next accepted smp_sof's
  slot start (3 cycles after its port cycle) and at once on a core
  reset.

Register map
------------

Registers are 32 bits wide and are reached by word accesses only. Bits
not listed read as zero and ignore writes. Offset 0x003C is reserved: it
reads as zero and ignores writes.

=======  =============  ======  ===========================================================
offset   register       access  fields
=======  =============  ======  ===========================================================
0x0000   CTRL           RW      0 ENABLE (0), 1 IRQ_EN (0)
0x0004   STATUS         RO      0 BUSY, 1 SYM_VALID, 2 KEPT_VALID, 3 KEPT_HYP,
                                4 H0_SENT, 5 H1_SENT
0x0008   FLAGS          W1C     0 SLOT_DONE, 1 SOF_DROPPED, 2 VERDICT_DROPPED
0x000C   CODE_MASK      RW*     15:0 codes sent to the decoder (0xFFFF)
0x0010   SHIFT_TEST     RW*     7:0 SCALE, threshold factor in sixteenths (0x08)
0x0014   SCRAMBLE       RW*     15:0 scrambling code, bit q set gives v(q) = -1 (0)
0x0018   MIDAMBLE0      RW*     31:0 basic midamble bits 31 to 0 (0)
0x001C   MIDAMBLE1      RW*     31:0 basic midamble bits 63 to 32 (0)
0x0020   MIDAMBLE2      RW*     31:0 basic midamble bits 95 to 64 (0)
0x0024   MIDAMBLE3      RW*     31:0 basic midamble bits 127 to 96 (0)
0x0028   ACTIVE_SHIFTS  RO      15:0 active shifts of the last slot
0x002C   ENERGY_MAX     RO      26:0 strongest window energy E_max
0x0030   NOISE          RO      26:0 mean window energy N
0x0034   ACTIVE_CODES   RO      15:0 codes of hypothesis 0, 31:16 codes of hypothesis 1
0x0038   VERDICT        RO      0 H0_RECEIVED, 1 H0_PASS, 2 H1_RECEIVED, 3 H1_PASS
=======  =============  ======  ===========================================================

Reset values are in parentheses. All registers return to them on a core
reset.

- RW* registers can be written only while no slot is in progress. A
  write while a slot is in progress ends with ERROR and changes nothing.
  The engine reads them while a slot is in progress.
- BUSY is set while a slot is in progress. SYM_VALID is set when a slot
  ends and cleared when the next slot starts: while it is set the symbol
  memories hold the final estimates of both hypotheses.
- H0_SENT and H1_SENT show that the hypothesis's last beat has been sent
  in the current slot. They are cleared when a slot starts. With an
  empty CODE_MASK they stay clear.
- KEPT_VALID and KEPT_HYP read kept_valid and kept_hyp. While KEPT_VALID
  is low, KEPT_HYP (and kept_hyp) holds the hypothesis kept last, 0
  after a core reset.
- FLAGS bits are set by their events and cleared by writing 1. An event
  in the same cycle as the write of 1 to its bit leaves the bit set.
- irq is high while IRQ_EN is set and any FLAGS bit is set. It follows
  the registers through one clk_core flop and two clk_fabric flops.
- ACTIVE_SHIFTS, ENERGY_MAX and NOISE are written by the shift test and
  ACTIVE_CODES by the allocation. While a slot is in progress, from its
  chip 495 on, they may read intermediate values. After the slot they
  hold its results.
- VERDICT is written by accepted verdicts and cleared when a slot
  starts.
- Writes to read-only registers complete with OKAY and change nothing.

Memories
--------

Memory m (0 to 7: smp0, smp1, rsp0, rsp1, xc0, xc1, sym0, sym1) is
mapped at 0x8000 + 0x800 m, word w at byte offset 4w. Byte, halfword and
word accesses are allowed when aligned to their size. A write changes
only the addressed bytes. A read returns the whole word on ahb_hrdata,
so the addressed bytes are on their byte lanes and the other lanes carry
the rest of the word.

Memory contents after a slot:

=========  =======================================================
memory     defined words
=========  =======================================================
smp0/1     the samples of the slot
rsp0       b_k(t) of the active codes of hypothesis 0, h[tau]
rsp1       b_k(t) of the active codes of hypothesis 1, the maps
xc0/1      R0 and R1 entries between active codes, reciprocals
sym0/1     final estimates of the active codes of both hypotheses
=========  =======================================================

Words that the table does not name hold whatever was there before.
Memory contents are undefined after a core reset.

AHB transfers
-------------

The slave takes a transfer in the address phase when ahb_hsel,
ahb_hready and ahb_htrans of NONSEQ or SEQ are all high. IDLE and BUSY
transfers, and cycles without ahb_hsel, get a zero-wait OKAY.

- Every taken transfer that reaches the core has wait states, typically
  8 to 12 clk_fabric cycles. One that the slave refuses by its address,
  size or alignment, or because the core is not ready, ends at once with
  the two-cycle ERROR response.
- The transfer ends with a two-cycle ERROR response, with no effect,
  when:

  - the core is in reset or not yet ready after it,
  - the address is not mapped (0x0040 to 0x7FFF and 0xC000 to 0xFFFF),
  - ahb_hsize is 3 or more, or the access is not aligned to its size,
  - a register is accessed with a size other than word,
  - a memory is accessed while a slot is in progress,
  - an RW* register is written while a slot is in progress.

- A read of a register returns its value in the cycle of the response.
- Order: the slave handles one transfer at a time. A register write
  takes effect before the next transfer is taken. A smp_sof accepted in
  the same core cycle as a write to an RW* register starts a slot after
  the write, which completes with OKAY. A memory access that reaches the
  core in the same cycle as an accepted smp_sof is performed before the
  slot touches the memory and completes with OKAY.
- A fabric reset in the middle of a transfer ends it without a response.
  A write whose request the core has already seen is performed in full,
  with the address and data of the transfer. One that the core has not
  seen is not performed. Which of the two happens depends on when the
  reset falls against the synchronizer, so either outcome is allowed.

Resets
------

============================  ===============================================================
event                         outcome
============================  ===============================================================
rst_core_n asserted           slot, capture and engine stop at once, sb_valid and kept_valid
                              fall, registers return to their reset values, verdict state
                              clears, memory contents become undefined. AHB transfers end
                              with ERROR from then until the core has left reset.
rst_core_n released           the core leaves reset two clk_core edges later. It takes no
                              AHB request until it has seen the fabric's request low for 12
                              clk_core cycles, so a request from before the reset is never
                              served. The core is ready 14 clk_core cycles after the
                              release (with the fabric's request low), and the fabric side
                              sees it 2 to 3 clk_fabric cycles later, about 230 ns in all.
                              Until then every access ends with ERROR. Software waits at
                              least 300 ns after the release, or repeats a read until it
                              completes with OKAY.
rst_fabric_n asserted         the transfer in progress ends without a response. The core
                              completes any access it holds and keeps running the slot.
rst_fabric_n released         the slave takes a transfer in the first clk_fabric cycle after
                              the release. It raises no request until it has seen the core's
                              acknowledge low for 12 clk_fabric cycles, so a stale acknowledge
                              never completes it. That first transfer has about 10 more wait
                              states than usual, about 19 in all.
============================  ===============================================================

While the core is in reset, the sample port takes no sample, sb_valid
is low and vd_valid is ignored.
