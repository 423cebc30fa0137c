bauchi_jd specification
=======================

bauchi_jd detects the HS-SCCH timeslot of a TD-SCDMA HSDPA handset. It
captures one timeslot per subframe, estimates the channel from the
midamble, finds the active midamble shifts and equalizes the slot twice:
once for the default midamble allocation (hypothesis 0) and once for the
UE-specific one (hypothesis 1). Soft bits of both hypotheses go to the
channel decoder, whose CRC verdict selects the hypothesis that the modem
keeps. The block is one flat level on sky130hd with eight 512x32 SRAMs and
runs at 81.92 MHz, 64 times the chip rate.

The ports and registers are specified in the interface specification
(``interface.rst``). This document holds the algorithm and its
arithmetic, the units, the memories, the clocks, the floorplan and the
budgets. The reference model in ``model/`` follows it bit for bit.

Slot
----

A timeslot is 864 chips at 1.28 Mcps, one complex sample per chip.

============  ===========  =====================================
chips         part         use
============  ===========  =====================================
0 to 351      data half 1  22 symbols per code, blocks 0 to 21
352 to 495    midamble     chips 368 to 495 feed the estimator
496 to 847    data half 2  22 symbols per code, blocks 22 to 43
848 to 863    guard        read only by the tails of block 43
============  ===========  =====================================

A symbol block n holds symbol n of every code. Its first chip is
c(n) = 16n for n < 22 and c(n) = 496 + 16(n - 22) for n >= 22.

Arithmetic
----------

All values are two's complement integers. ``x >>> s`` is an arithmetic
shift right (floor division by 2^s). ``sat_n(x)`` clamps x to
[-2^(n-1), 2^(n-1) - 1]. Complex operations act on the real and imaginary
parts separately unless stated. Wherever a complex value is stored in a
32-bit word, the real part is in bits 15:0 and the imaginary part in bits
31:16, each sign-extended to 16 bits.

Samples
~~~~~~~

r[c] has 12-bit real and imaginary parts. Chip c is stored in smp0 at word
c for c < 496 and in smp1 at word c - 496 otherwise.

Channel estimate
~~~~~~~~~~~~~~~~

The cell's basic midamble is given as 128 bits beta[i] (register
MIDAMBLE0 bit 0 is beta[0], MIDAMBLE3 bit 31 is beta[127]). Its complex
chips are m[i] = (1 - 2 beta[i]) j^i, so each is +1, -1, +j or -j. The
estimate is the cyclic correlation of the last 128 midamble chips with
the basic midamble::

    h[tau] = sat16( ( sum over i = 0..127 of r[368 + i] conj(m[(i - tau) mod 128]) ) >>> 3 )

for tau = 0 to 127. The sum fits 20 bits. Only 128 samples of -2048 with
matching signs give +2^18, the one sum whose shifted value needs the
saturation. Multiplying by conj(m) is an add, a subtract or a swap of
parts, so the estimator has no multiplier. h[tau] is stored in rsp0 at
word 384 + tau.

With this convention the midamble of shift s is the basic midamble
delayed by 8s chips, and the taps of shift s lie in the window
tau = 8s to 8s + 7.

Shift energy test
~~~~~~~~~~~~~~~~~

There are K = 16 shifts with windows of W = 8 taps. The first pass forms,
for each tap and window::

    a[tau]  = (Re h[tau] >>> 4)^2 + (Im h[tau] >>> 4)^2        24 bits unsigned
    E[s]    = sum over w = 0..7 of a[8s + w]                     27 bits
    E_total = sum over s of E[s]                                  31 bits
    E_max   = max over s of E[s]                                  27 bits
    N       = E_total >> 4                                        27 bits

N, the mean window energy, is the noise estimate. The second pass
recomputes each E[s] and marks shift s active when::

    E[s] > (N * SCALE) >> 4

SCALE is the 8-bit field of register SHIFT_TEST (reset value 8, so the
threshold is half the mean window energy). E_max and N are kept for
status. The second pass exists so that a later compare against E_max
needs no stored energies.

Allocation
~~~~~~~~~~

Each hypothesis h has an allocation map of 16 words, map_h[s], written by
software into rsp1 at word 384 + 16h + s (bits 15:0 are the code mask of
shift s, bits 31:16 are ignored). For each hypothesis:

- The active code set C_h is the OR of map_h[s] over the active shifts.
- A code k in C_h uses the window of the lowest active shift s_k whose
  mask has bit k set.
- M_k is the number of set bits in map_h[s_k], and the window gain is
  g_k = round(256 / sqrt(M_k)):

  === === === === === === === === === === === === === === === ===
  1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16
  === === === === === === === === === === === === === === === ===
  256 181 148 128 114 105 97  91  85  81  77  74  71  68  66  64
  === === === === === === === === === === === === === === === ===

The midamble of a shift carries the power of all codes on that shift, so
its window is sqrt(M) times the channel of one code. The gain restores
each code's own amplitude, which pass 2 needs to cancel interference at
the right level.

Combined code responses
~~~~~~~~~~~~~~~~~~~~~~~

Codes are numbered k = 0 to 15 (code k + 1 in 3GPP numbering). The SF16
channelization chip q of code k is c_k(q) = (-1)^popcount(k AND rev4(q)),
where rev4 reverses the four bits of q; this is the OVSF tree order. The
cell's scrambling code is v(q) = 1 - 2 SCRAMBLE[q] for q = 0 to 15, and
s_k(q) = c_k(q) v(q), with s_k(q) = 0 outside 0 to 15. For each active
code::

    gw[w]  = (h[8 s_k + w] * g_k) >>> 8                      w = 0..7, fits 16 bits
    b_k(t) = sat16( (sum over w = 0..7 of s_k(t - w) gw[w]) >>> 2 )   t = 0..22

b_k(t) is stored in the response memory of its hypothesis (rsp0 for
hypothesis 0, rsp1 for hypothesis 1) at word 23k + t. Entries of inactive
codes are not written.

Cross-correlation
~~~~~~~~~~~~~~~~~

For every pair of active codes k, j of a hypothesis::

    R0[k][j] = sat16( (sum over t = 0..22 of conj(b_k(t)) b_j(t)) >>> 10 )
    R1[k][j] = sat16( (sum over t = 0..6 of conj(b_k(t + 16)) b_j(t)) >>> 10 )

R0[k][j] is stored in xc0 (hypothesis 0) or xc1 (hypothesis 1) at word
16k + j, and R1[k][j] at word 256 + 16k + j. The sums are formed exactly
(37 bits) before the shift.

Reciprocals
~~~~~~~~~~~

For each active code, with rho the real part of R0[k][k]::

    rho'  = max(rho, 32)
    L     = bit length of rho'            (6 to 15)
    sh_k  = L - 6                         (0 to 9)
    mant_k = min(32767, floor(2^(L + 14) / rho'))

The reciprocal word replaces R0[k][k] at word 17k: bits 14:0 hold
mant_k, bits 19:16 hold sh_k, all other bits are 0. Then
1/rho = mant_k / 2^(L + 14) within 2^-14.

Pass 1: matched filter
~~~~~~~~~~~~~~~~~~~~~~

Pass 1 runs over all 44 blocks of a hypothesis before its pass 2 starts.
For block n and active code k::

    y      = sum over t = 0..22 of conj(b_k(t)) r[c(n) + t]       exact, 33 bits
    z      = sat16(y >>> sh_k)
    v      = (z * mant_k) >>> 22                                  -256 to 255
    x0_k(n) = sat8(v)

The matched filter of block 21 reads seven midamble chips and that of
block 43 seven guard chips. Midamble interference into the edges of the
data halves is not cancelled.

x0_k(n) is stored in the symbol memory of its half (sym0 for n < 22 at
word 16n + k, sym1 at word 16(n - 22) + k): hypothesis 0 in bits 7:0 (real)
and 15:8 (imaginary), hypothesis 1 in bits 23:16 and 31:24. Each write
uses the byte mask of its hypothesis, so the other hypothesis's bytes are
untouched.

With a per-code chip amplitude A and a unit channel, b_k is about 4A per
chip, R0[k][k] about A^2/4 and x0 about 64 times the QPSK point. The
operating range is a per-code amplitude of 12 to 360 at the sample port.

Pass 2: block equalization with decision feedback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision D(x) is the nearest point of the QPSK alphabet {+1, +j, -1,
-j}: if abs(Re x) >= abs(Im x) it is +1 when Re x >= 0 and -1 otherwise,
else +j when Im x >= 0 and -j otherwise. A product R D(x) is therefore R,
-R, jR or -jR, an exchange and negation of parts.

For block n and active code k::

    P = 256 * ( sum over j in C, j != k, of R0[k][j] D(x0_j(n))
              + sum over j in C of conj(R1[j][k]) D(xp_j(n - 1))   unless n is 0 or 22
              + sum over j in C of R1[k][j] D(x0_j(n + 1)) )       unless n is 21 or 43
    z      = sat16(P >>> sh_k)
    v      = (z * mant_k) >>> 22
    x_k(n) = x0_k(n) - v                                          -383 to 383

- The first sum removes the other codes of the same symbol, the second
  the tail of the previous symbol and the third the head of the next
  symbol, which the 23-chip matched filter also collects.
- xp_j(n - 1) is the final estimate x_j(n - 1) when block n - 1 lies in
  the same lane's segment, and x0_j(n - 1) when it lies in another lane's
  segment (see the lanes below). The result therefore depends on
  NUM_LANES, and the model takes it as a parameter.
- Decisions on the final estimate use the full 10-bit x, not the stored
  byte.
- Interference terms use decisions, not soft values. With soft x0 the
  Jacobi step diverges at 16 codes.

x_k(n) is written to the symbol memory as sat8(x_k(n)) in place of
x0_k(n), and its full value goes to the soft-bit quantizer.

Soft bits
~~~~~~~~~

The QPSK mapping of the 1.28 Mcps TDD option in 3GPP TS 25.223
(Spreading and modulation (TDD), section on data modulation) maps the
bit pairs 00, 01, 10 and 11 to +j, +1, -1 and -j. The first bit is 0 on
the half-plane Re x + Im x > 0 and the second on Im x - Re x > 0, so the
soft values are rotated by 45 degrees against the axes::

    u = Re x + Im x
    w = Im x - Re x
    soft_i = clamp(u >>> 2, -32, 31)       soft value of the first bit
    soft_q = clamp(w >>> 2, -32, 31)       soft value of the second bit

A positive soft value favours bit 0. A code in the code mask that the
hypothesis does not have gives soft_i = soft_q = 0.

Units
-----

============  ==========================================================
unit          job
============  ==========================================================
ahb_slave     AHB-Lite slave on clk_fabric, registered outputs
cdc_bridge    4-phase request and acknowledge between the clock domains,
              plus the interrupt and the core-ready status
csr           configuration and status registers and the AHB path to
              the memories, in the clk_core domain
slot_capture  sample port, slot state and the writes of 864 samples
chan_est      8 tap accumulators, 16 passes over the 128 midamble chips
shift_test    two passes over the estimate, active shifts, E_max and N
code_alloc    active code sets, shift and gain of each code
resp_build    combined code responses, one chip per cycle
jd_engine     groups jd_seq, the lanes, recip and sb_out
jd_seq        sequencer and address generators for cross-correlation,
              reciprocals, pass 1 and pass 2
jd_lane       one complex multiply-accumulate lane, NUM_LANES copies
recip         shared iterative divider for the 32 reciprocals
sb_out        soft-bit quantizers, output FIFO and the valid/ready port
verdict       decoder verdict to the kept hypothesis
sram_512x32   wrapper of sky130_sram_2kbyte_1rw1r_32x512_8 with its
              port registers
cg_cell       clock gate (sky130_fd_sc_hd__sdlclkp)
reset_sync    reset synchronizer with test bypass
sync_2ff      two-flop synchronizer
============  ==========================================================

The slot runs as a chain of units, each started by the previous one's
done pulse:

#. slot_capture accepts smp_sof and writes samples. After chip 495 it
   starts chan_est.
#. chan_est (2,048 cycles), shift_test (about 300), code_alloc (about
   40) and resp_build (about 750) run while data half 2 is captured.
#. jd_seq runs the cross-correlation and the reciprocals of both
   hypotheses, then waits for the last chip.
#. jd_seq runs pass 1 and pass 2 of hypothesis 0, then of hypothesis 1.
   sb_out sends the beats, and the slot ends when the last beat of
   hypothesis 1 has been accepted (with an empty code mask, when the
   passes of hypothesis 1 end).

Memory ports are shared by OR: a unit drives all request fields of a port
to zero while it is not using it, and the phases above guarantee that no
two units request one port in the same cycle.

Unit boundaries
~~~~~~~~~~~~~~~

The top (``rtl/bauchi_jd.sv``) fixes every unit's ports. These rules hold
at each boundary:

- ``start`` and ``done`` are one-cycle pulses on clk_core. ``busy`` is
  high from the cycle after ``start`` up to and including the cycle of
  ``done``. A unit behind a clock gate gets the enable ``start | busy``,
  so its clock runs at the edge that ends ``done``.
- A memory request (``mem_req_t``) presented in cycle c returns its read
  data on the port's ``rdata`` in cycle c + 3. A unit drives every field
  of a request to zero in cycles in which it does not use the port.
- Results that a unit hands on (active shifts, energies, code sets,
  shifts and counts) are held in registers from ``done`` until the
  unit's next ``start``.
- slot_capture registers the sample port and raises ``slot_start`` two
  cycles after the cycle of an accepted smp_sof (cycle c at the port,
  pulse in cycle c + 2). ``busy`` is high from ``slot_start`` up to and
  including the cycle of ``engine_done``. ``midamble_done`` pulses
  once the write of chip 495 has been presented, and ``capture_done``
  stays high from the write of chip 863 until the next ``slot_start``.
- code_alloc gives for each hypothesis the active code set (16 bits),
  and for each code k the 4-bit shift s_k (bits 4k+3 to 4k) and M_k - 1
  (bits 4k+3 to 4k of the count vector).
- jd_engine starts on resp_build's ``done`` and runs the passes once
  ``capture_done`` is high. ``hyp_sent[h]`` pulses in the cycle after
  the transfer of hypothesis h's last beat. With an empty code mask it
  pulses when that hypothesis's passes end. ``done`` pulses once, in
  the cycle after the last beat of hypothesis 1 (or the end of its
  passes with an empty mask).
- The verdict unit registers the verdict port and judges a verdict of
  port cycle c together with the ``slot_start`` and ``hyp_sent`` pulses
  that belong to the same port cycle.
- csr takes one request at a time from cdc_bridge (``req_valid`` for one
  cycle, fields stable until ``rsp_valid``) and answers with one
  ``rsp_valid`` pulse. It performs memory accesses on port 0 of the
  memory and answers 3 cycles later. ``irq`` is a level.
- cdc_bridge holds the request fields in registers that are not reset,
  so a fabric reset in the middle of a handshake cannot change data that
  the core may still take. The synchronizer flops are not reset either:
  after a reset each side reads the other side's real level at once.

The lanes
~~~~~~~~~

All lanes run in lockstep from jd_seq. Each cycle one operand A is read
from a memory and broadcast, and each lane multiplies it by its own
operand B and adds the product into entry k of its 16-entry complex
accumulator file. The loop over codes is innermost, so B changes once per
code loop.

==================  ==================================  =================================  ===========================
phase               A (broadcast, port 1)               B (per lane)                       lane l works on
==================  ==================================  =================================  ===========================
cross-correlation   b_k(t), rsp of the hypothesis       b_j(t), rsp port 0                 column j of R0, then of R1
pass 1              b_k(t), then the reciprocal word    r[c(n) + t], smp port 1            block n of its segment
pass 2              R0 and R1 entries from xc, then     D(x0_j(n)), D(xp_j(n-1)),          block n of its segment
                    the reciprocal word; xc port 0      D(x0_j(n+1)) from lane registers
                    reads R1[k][j] in the same cycles
==================  ==================================  =================================  ===========================

- The 44 blocks of a hypothesis are cut into NUM_LANES segments of
  S = ceil(44 / NUM_LANES) blocks. Lane l works through blocks lS to
  min(44, (l + 1)S) - 1, in order.
- The code loop always has at least NUM_LANES slots. With fewer active
  codes, idle slots are inserted that do not accumulate. Operand B reads
  of all lanes share one port, one lane per slot, so they always keep up.
- In pass 2 each lane holds x0 of its current block (16 complex bytes),
  the decisions of the next block and of the previous block, and a
  16-entry result buffer. At the start of pass 2 each lane loads, ahead
  of the first block, the decisions of the block before its segment and
  of the block after it, because the neighbouring lanes overwrite those
  words with final estimates while the pass runs.
- The result buffer drains to the symbol memory and to the quantizers
  while the next block accumulates. Drains of all lanes are serialized,
  one word per cycle. The sequencer stalls a lane group whose buffers have
  not drained, which is also how sb_ready back-pressure reaches the
  lanes.
- In pass 2 each lane drains its codes outside CODE_MASK before those in
  it, so the slot's last beat is also its last write. The engine works
  from a copy of CODE_MASK taken when it starts, because software may
  rewrite the register from the cycle after that beat.
- The lane datapath is an operand register stage, a complex 16 x 16
  multiplier in two pipeline stages and the accumulate stage, where the
  read, add and write of an accumulator entry (37 bits per part) close
  in one cycle. Pass 2 adds two decision products per cycle (port 1 and
  port 0 operands), which need no multiplier.
- The scaling step reads the accumulator entry, shifts it by sh_k,
  saturates it to 16 bits and multiplies it by mant_k in the same
  multiplier.

Memories
--------

All eight are sky130_sram_2kbyte_1rw1r_32x512_8 on clk_core. Port 0
reads and writes with a byte mask, port 1 only reads. The wrapper
registers every request at the macro's pins and registers the read data
next to them:

- A request presented in cycle c is taken by the wrapper at the end of
  cycle c. The macro takes it at the end of cycle c + 1, and its read
  data is valid at the wrapper's output during cycle c + 3.
- A write presented in cycle c changes the array in cycle c + 2. A read
  of the same word must be presented in cycle c + 1 or later to return
  the new data. A read and a write of one word in the same cycle on the
  two ports is never issued.

==========  ==============================================  ==================================  =========================================
memory      contents                                        port 0                              port 1
==========  ==============================================  ==================================  =========================================
smp0        chips 0 to 495                                  capture writes, AHB                 estimator reads, pass 1 operand B
smp1        chips 496 to 863 (words 0 to 367)               capture writes, AHB                 pass 1 operand B
rsp0        b_k of hypothesis 0 (words 0 to 367),           estimate and response writes,       shift test and builder reads,
            estimate h (words 384 to 511)                   cross-correlation operand B, AHB    operand A
rsp1        b_k of hypothesis 1 (words 0 to 367),           response writes, cross-correlation  map reads, operand A
            allocation maps (words 384 to 415)              operand B, AHB
xc0, xc1    R0 (words 0 to 255) and R1 (256 to 511) of      lane writes, reciprocal writes,     reciprocal reads, operand A
            one hypothesis, reciprocals on the diagonal     pass 2 reads of R1[k][j], AHB
sym0, sym1  x0, then x, of data half 1 or 2                 lane writes with byte mask, AHB     x0 loads into the lanes
==========  ==============================================  ==================================  =========================================

The allocation maps are written by software while the block is idle.
AHB reaches every memory through port 0, and only while no slot is in
progress.

Clocks, resets and modes
------------------------

==========  =======================  ==================================================
clock       frequency                drives
==========  =======================  ==================================================
clk_core    81.92 MHz (12.207 ns)    everything but the AHB slave, and all eight SRAMs
clk_fabric  52 MHz (19.23 ns)        ahb_slave and the fabric side of cdc_bridge
==========  =======================  ==================================================

Timing is closed under these conditions:

=======================  ==================================================
item                     value
=======================  ==================================================
setup                    ss, 1.60 V, 100 C, maximum RC
hold                     ss and ff (1.95 V, -40 C, minimum RC)
on-chip variation        5% early and late on cells and wires, 10% on the
                         SRAM, whose view is typical only
uncertainty, setup       3% of the period: 0.367 ns (clk_core), 0.577 ns
                         (clk_fabric), 1.5 ns (shift)
uncertainty, hold        50 ps
port delays              the interface's budgets as maximum, 0 ns as
                         minimum, from the mean clock arrival
=======================  ==================================================

The two clocks are asynchronous. Every crossing goes through cdc_bridge:
the request and acknowledge of the 4-phase handshake and the core-ready
and interrupt levels pass through sync_2ff, and the request's address and
data and the response's data are held stable by their sender from before
the request rises until the acknowledge rises, so they are bundled data.

Resets:

- rst_core_n is asserted asynchronously and released through reset_sync
  on clk_core. test_mode bypasses the synchronizer.
- rst_fabric_n is the AHB bus reset HRESETn, shared with the bus master.
  As the AHB protocol requires, it is released synchronously to
  clk_fabric, and it resets the fabric logic directly, without a
  synchronizer. The slave is therefore out of reset at the same edge as
  the master and takes a transfer in the first cycle after the release.
  Its release is timed as a recovery and removal check against
  clk_fabric.
- A core reset alone stops capture and the engine, drops sb_valid and
  kept_valid, clears the verdict state and leaves memory contents
  undefined. The fabric side sees it through the synchronized core-ready
  bit and answers every access with ERROR until the core is out of reset.
- A fabric reset alone ends the access in progress on the fabric side.
  The core finishes the access it may hold and keeps running the slot.
- After its own reset each side of the handshake waits until it sees the
  other side's signal low before it acts. A request raised before a core
  reset is therefore never served late, and a stale acknowledge never
  completes a new access.

Clock gates (cg_cell) stop each lane outside its work and chan_est,
shift_test and resp_build outside theirs. Their test enable is scan_en.

=====  =================================================================
mode   description
=====  =================================================================
func   both clocks at their frequencies, scan_en and test_mode at 0
shift  both clocks at 20 MHz (50 ns), scan_en and test_mode at 1, eight
       chains: seven on clk_core and one on clk_fabric
=====  =================================================================

Cycle budget
------------

The budget is 30,000 clk_core cycles from the slot's last chip to the
last soft bit, with 16 active codes in both hypotheses, the full code
mask and sb_ready high. Everything before the passes runs while data half
2 is captured, at one chip every 64 cycles.

Pass 2 pairs its terms on the two xc ports. The first sweep reads
R0[k][j] on port 1 and conj(R1[j][k]) on port 0, N x N slots for N
active codes. The second sweep reads two R1[k][j] entries of the next
block's terms at once, N x ceil(N/2) slots. A block of pass 2 is
therefore 400 cycles at 16 codes, scaling included, instead of 528.

===========================================================  =========
work (16 codes)                                              cycles
===========================================================  =========
available from chip 495 to chip 863, 368 x 64                23,552
channel estimate, 16 passes x 128 chips (measured)           2,062
shift test, two passes of 128 taps (measured)                283
allocation, 32 map reads (measured)                          39
responses, 14 + 32 x 23 + 4 for 32 codes (measured)          754
cross-correlation, 2 x ceil(16 / L) groups x 30 taps x 16     5,760 at L = 3
reciprocals, 32 x about 23                                   about 740
pass 1 per block, 23 x 16 + 16 scaling slots                 384
pass 2 per block, 16 x 16 + 16 x 8 + 16 scaling slots        400
===========================================================  =========

The passes of both hypotheses take 2 x ceil(44 / L) blocks of about 800
code slots, plus the pipeline fill, the x0 loads and the drain of each
block:

=====  =========================  =============================================
lanes  estimate (2 x S x 784)     measured, last chip to last beat (unit bench)
=====  =========================  =============================================
3      23,520                     24,306
4      17,248                     18,188
5      14,112                     15,114
6      12,544                     13,690
=====  =========================  =============================================

NUM_LANES is 3. The requirements estimate the block at about 36,000
cells and warn that the estimate may be well off. The first synthesis
with 4 lanes gave 56,100 cells and 3 lanes gave 47,400, the nearest of
the 3 to 6 lanes that the architecture allows (run record "Lane
count"). The planned size is therefore about 47,400 cells at 3 lanes. The
locked cell ceiling of 72,000 is twice the estimate, as an allowance for
synthesis settings, and the lane-count rule holds the size below it. At
3 lanes the slot takes 24,306 cycles, 19% under the budget.

Risks
-----

- The SRAM has only a typical 25 C timing view. Its read time at the
  slow corner is the typical one plus the sign-off derate. Every timing
  figure that rests on it is an estimate.
- Revision 0's read paths meet setup at ss while the macro's clock to
  dout time stays at or below 5.0 ns after the falling edge of clk_core
  (11.1 ns after the rising edge), against 0.43 to 0.52 ns in the typical
  view (run sram_margin, ``make sram-margin``). The family's only 100 C
  view, of the 32x256 macro at 1.8 V, reads 5.9 to 7.8 ns after the
  falling edge. A slow view of this macro like it would fail every read
  path by 1 to 2 ns, and the read data would then have to be captured a
  cycle later.
- The lane accumulator's read, add and write close in one cycle.
- Macro read data arrives after the falling edge, so the read, its wire
  and the capture share half a period. The capture flops sit at the
  macro's data pins.
- The estimator is a plain cyclic correlator. Its taps are exact only
  for a basic midamble whose chips, summed over each residue class
  modulo 8, have no periodic autocorrelation away from lag 0. With random
  midamble bits and all 16 shifts active, the aliasing error is about a
  third of a tap, and pass 2 then does worse than pass 1. The model's
  signal generator draws midambles with that property. The cell's real
  basic midambles must be checked against it before the block is used
  at full load.
- The window of each code keeps all eight taps, so noise in the empty
  taps breaks code orthogonality. In the model, pass 2 beats pass 1 at 16
  codes only above about 11 dB of symbol SNR per code, and at 8 codes
  above about 8 dB (model test ``test_detection.py``, 40 slots per load:
  at 15 dB, 16 codes go from 0.096 to 0.060 and 8 codes from 0.045 to
  0.015).

Floorplan
---------

The block is one rectangle of 4:1 between the front end in the north and
the decoder in the south. Eight SRAMs stand in two rows, hypothesis 0's
memories west of the centre and hypothesis 1's east of it, and the lanes
and the sequencer fill the centre. The figures below come from the
netlist at NUM_LANES = 3 (47,400 cells, 0.596 mm2 of cells) and follow it
until the outline is frozen.

=====================  ======================  =========================================
item                   size (um)               derivation
=====================  ======================  =========================================
core area              6.24 mm2                (0.596 + 8 x 0.2845) mm2 / 0.46
die                    5048.50 x 1262.08       width 4 x height, margins rounded up
core                   5028.26 x 1240.32       die less the margins, 456 rows
SRAM rows              416.54 each             the macro's height
channel                197.56                  port 0 buses, below
bands                  104.68 south, 105.00    what the rows and channel leave
edge strips            75.44 west and east     port 1 and port 0 side pins
column gaps            60.26                   port 0 side pins of both columns
centre                 2024.46                 what the columns leave
=====================  ======================  =========================================

The margins between die and core are 10.12 um in x and 10.88 um in y,
rounded up to whole sites and rows. The core holds the synthesized cells and the SRAMs at 46% (46.05% after
rounding to rows and sites). Taps, scan flops and placement repairs bring
the placed block to 50%.

Rows and channel
~~~~~~~~~~~~~~~~

Port 0 of all four memories of a group leaves through its channel, and all
of it passes the channel's mouth at the centre: 4 x (32 + 32 data, 4 mask,
9 address, 2 control) = 316 nets. Port 1's addr1[2:8] also sit at the
channel end of each top-row memory (addr1[7:8] on the port 0 edge,
addr1[2:6] on the side edge within 97 um of it), which adds 18 nets for a
group, 334 in all (335 as placed). Horizontal wires there run on met3
(0.68 um pitch, none held back by the router, 1.47 tracks per um) and
partly on met1, which the port registers' rows share (about 0.8 tracks
per um). That is about 2.27 tracks per um, so the buses need 148 um, and
the strips of port registers along both macros take 22 um each: 192 um
in all. The flow asks for at least 195 um and rounds it up to the
routing grid (below), which gives 197.56 um, 3% over the need.

- On the first netlists (four lanes), a global route with the 100 um
  channel of the first plan overflowed by 18,123 tracks, at 192% of
  capacity at the mouth, and one with 149 um by 4,985. With 197.56 um and
  the first router reserves, the three-lane netlist overflowed by 929
  tracks, though no 50 um bin averaged over 100%. With the reserves and
  blockages below, the first global route has no overflow.
- The north band carries port 1 of the top row (32 data and 2 address
  and control nets per memory) and the AHB buses between the west edge
  and the centre (88 nets). Over the inner memory (x 1,360 to 1,512 um)
  that is 152 to 157 nets against 220 tracks in 105 um, 71%. The south
  band carries port 1 of the bottom row alone.
- The top edge of each row lies 0.8 um above a multiple of 6.9 um, where
  the router reaches the edge pins best: the band side of the top row
  (port 1) and the channel side of the bottom row (port 0). The channel
  keeps both rows on that grid (416.54 + 197.56 = 89 x 6.9). The top
  row's channel edge lies 5.16 um above the grid.

Memories
~~~~~~~~

The top row is upright and the bottom row flipped in y, so port 0 of both
rows opens onto the channel and port 1 onto the bands. A memory is also
mirrored in x where that turns its nine port 0 side pins towards its
column gap, so the port 0 registers of a group meet where gap and channel
cross, and the inner columns turn port 1's side pins to the centre.

======  =====  ===========  ======  ===========
memory  index  column       row     orientation
======  =====  ===========  ======  ===========
smp0    0      west outer   top     MY
rsp0    2      west inner   top     R0
sym0    6      west outer   bottom  R180
xc0     4      west inner   bottom  MX
rsp1    3      east inner   top     MY
smp1    1      east outer   top     R0
xc1     5      east inner   bottom  R180
sym1    7      east outer   bottom  MX
======  =====  ===========  ======  ===========

- The registers that the wrapper puts at each SRAM pin must stand next to
  it. Placement alone left them anywhere between pin and logic, so each
  pin's net weighs 20 times a plain net. As placed, 117 to 121 of the 121
  pins of each memory are driven or read by their own register, at a mean
  distance of 12 to 15 um.
- A partial blockage of 15% covers the middle of each channel during
  global placement and keeps other logic out, leaving the strips along the
  macros to the port registers. Rows stop 2 um short of every macro.

Pins
~~~~

=====  ==========================================  =====================================
side   ports                                       where
=====  ==========================================  =====================================
north  smp_*                                       over the centre
south  sb_*, vd_*, kept_*                          over the centre
west   AHB-Lite, irq, clk_fabric, rst_fabric_n     from the middle of the top row up
west   clk_core, rst_core_n, scan_en, test_mode    anywhere on the edge
west   scan_in, scan_out                           a pair for each chain, spread evenly
=====  ==========================================  =====================================

Signal pins are on met2 (north and south) and met3 (west). The AHB pins
sit at the north end of the west edge, so the slave and the fabric side
of the bridge stand in the north band and their buses reach the centre
through the band. With the AHB pins spread over the whole edge, the
slave sat at channel height and its buses crossed the west channel,
which then held nearly all the overflow.

Channel mouths and routing reserves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A partial blockage of 25% density, 150 um deep, stands in front of each
  channel mouth in the centre, so the port 0 buses spread out to their
  users before the lanes' logic packs in.
- The global router keeps back 20% of met1, 30% of met2, none of met3
  and 5% of met4 for pin access. The first estimate kept 45%, 35%, 10%
  and 10%, which left the west channel over capacity once the clock tree
  stood. With the blockages and the AHB pins moved, the router finds no
  overflow on the first global route, and detailed routing ends with no
  rule marker (runs route_congestion.rst and route.rst).

Supply grid
~~~~~~~~~~~

The cells' VPWR and VGND and the SRAMs' vccd1 and vssd1 are one net pair,
vccd1 and vssd1.

- Met1 rails of 0.48 um run along every row.
- Met4 straps of 1.6 um, 40.48 um apart for each net, stand wherever there
  are rows and never over a macro. Each column gap holds at least one pair.
- Met5 straps belong to the chip grid. They are 3.2 um wide, 54.4 um apart
  for each net (a strap every 27.2 um, the nets alternating), run
  horizontally across the whole die (23 of each net), and are the block's
  supply pins. They cross each SRAM's vertical met4 supply rails and join
  them by via4, the only way into the SRAM's rings.

The chip grid feeds the met5 straps at their west and east ends only. At
the typical corner the block draws about 105 mW, 81 mW in its cells at the
timer's default activity and 3 mW in each SRAM, which is 58 mA on each
rail. A strap fed at both ends and loaded evenly drops I R L / 8 at its
middle, so the 23 straps together drop
0.058 A x 0.0285 ohm x 5048 um / (8 x 23 x 3.2 um) = 14 mV, or 0.8%. The
centre draws more than the ends, and the analysis of the placed block
gives 16.9 mV (0.94%) at worst, against 54 mV (3%). Met4, met1 and the
vias add under 0.1 mV. The figure rests on the default activity, not on
the workload, and is an estimate until sign-off measures it.

Scan
~~~~

Eight chains are stitched by place after global placement: seven on
clk_core of 1,933 or 1,934 flops and one on clk_fabric of 119. Each chain
keeps to one clock, every synchronizer's first stage is followed by its
second stage, and no chain ends on a first stage.
