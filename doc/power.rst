bauchi_jd power
===============

The block takes one HS-SCCH timeslot in each 5 ms subframe, which is
409,600 clk_core cycles. It captures the slot's 864 chips at one chip every
64 cycles (55,296 cycles), processes it (24,308 cycles from the last chip
to the last soft bit), and then waits about 330,000 cycles, roughly 80% of
the subframe, for the next smp_sof. Release 1.2 gates only the lanes,
chan_est, shift_test and resp_build. About 3,700 flops, the upper levels of
the clk_core tree and all 16 SRAM clock pins are clocked in every cycle,
and the SRAM view charges each clock pin 13.8 pJ per edge whether or not
the port is selected, so the waiting phase costs almost as much as capture.

``make subframe-power`` measures the block by phase (run record
subframe_power). Its baseline on release 1.2, at tt with sign-off's
extraction:

==========================  ========  ==========  =======  ========
mW                          capture   processing  waiting  subframe
==========================  ========  ==========  =======  ========
clock                       12.37     23.50       11.03    11.95
sequential                  17.44     49.59       13.59    16.24
combinational               2.03      18.50       0.00     1.37
macro (SRAM view)           36.34     36.36       36.34    36.34
total                       68.19     127.95      60.95    65.90
with the SRAM allowance     92.19     151.95      84.95    89.90
==========================  ========  ==========  =======  ========

The allowance is the 3.0 mW per SRAM that the limits add to sign-off's
power whatever the SRAM does. It is 24.0 mW in every phase, so no gate
changes it.

We stop the clocks of every unit that has nothing to do in a phase, and
clock each SRAM only in the cycles around its own accesses.

What stays clocked
------------------

While the block waits, only these flops keep clk_core:

=======================  ======  ==============================================
unit                     flops   why
=======================  ======  ==============================================
slot_capture             136     takes smp_sof and the first chip in the cycle
                                 they arrive
csr                      217     answers AHB register accesses and holds the
                                 configuration
verdict                  17      takes a verdict within 3 cycles at any time
cdc_bridge, core side    about   the handshake with clk_fabric and the
                         50      interrupt level
reset_sync               2       releases the core reset
gate enables             22      the memory gates' access and capture flags,
                                 the engine gate's run flag and tail count
=======================  ======  ==============================================

clk_fabric and its tree keep running, since the AHB slave must answer the
bus at any time. The first sample of a slot needs no gate to open:
slot_capture registers the sample port in every cycle, and the units
behind it start from ``slot_start`` and ``midamble_done`` as before.

New clock gates
---------------

Each gate is a cg_cell with scan_en as its test enable, like the six
before it. An enable that is high in cycle c lets through the clock edge
that ends cycle c.

=================  =========================  ============================  ==========================
gate               behind it                  enable                        opens
=================  =========================  ============================  ==========================
u_jd_engine.       sequencer, reciprocals,    ``start`` or ``engine_run``   in the cycle of ``start``
u_cg_engine        soft-bit port, operand     or a tail count that is not   (build_done), before the
                   and drain registers        zero                          sequencer's first edge
                   (about 1,950 flops)
u_cg_alloc         code_alloc (357 flops)     ``start | busy`` (test_done,  in the cycle of test_done
                                              then ``running``, the
                                              pipeline's valid bits and
                                              ``done``)
g_mem[m].u_cg      memory m's wrapper         a request to memory m on      in the cycle of the
(eight)            (121 flops) and both       either port from a unit, any  request, before the edge
                   clock pins of its macro    AHB request that reaches the  that registers it
                                              core, or a request one or
                                              two cycles before
=================  =========================  ============================  ==========================

- ``engine_run`` is set by ``start`` and cleared by ``done``. The tail
  count is loaded with 31 at ``done`` and counts down to zero. The lanes
  keep their own clocks for 14 cycles after their last request, and the
  lane enables are flops of the sequencer, so they must be low before the
  engine's clock stops. In the gating testbench they were low at least 4
  cycles before ``done``, and the soft-bit port's credit settles 2 cycles
  after it, so 31 cycles is a margin over the lanes' 14, which costs 31
  engine clock cycles per slot. The tail also clears the one-cycle pulses
  (``hyp_sent``, ``done``) at the edges after them. The lane gates stay on
  the free clock, not behind the engine gate, so that their branches are
  no deeper than the others.
- code_alloc's ``busy`` follows the rule of every gated unit: high from
  the cycle after ``start`` up to and including the cycle of ``done``.
- A memory request in cycle c is registered by the wrapper at the edge
  that ends c, taken by the macro at the next edge, and its read data is
  registered at the edge after that. So a memory's gate is open in cycles
  c, c + 1 and c + 2. Read data is defined in cycle c + 3 only (plan,
  "Unit boundaries"), and every unit takes it in that cycle (the register
  file's ``mem_wait``, the reciprocals' wait count, code_alloc's valid
  pipeline). Between accesses the wrapper's read data registers keep the
  last read word. With a free clock they would take the macro's outputs
  again, which the kit's model drives unknown after every rising edge and
  the view lets change after every falling edge, so the two differ from
  c + 4 on, where no unit looks. The pin registers keep an idle request,
  because the last open edge registers the cycle after the request.
- The register file issues its memory request in the cycle of the AHB
  request, decoded from the bridge's address. That decode arrives too late
  for the gates beside the macros (below), so the gates open on any AHB
  request instead, which is a superset of the register file's memory
  requests.

SRAM clocks and the clock schedule
-----------------------------------

A memory's gate drives its wrapper's flops and both clock pins of its
macro. The macro pins hang on the SRAM trunk, about 4.5 ns ahead of the
flops at ss (doc "clk_core clock schedule and tree"), so the layout gives
each of the 16 pins a copy of its memory's gate beside the pin, on the
trunk, with the same enable and test enable. The original gate stays in
the register tree with the wrapper's flops.

- Every read path must still leave the macro at least 7.9 ns before the
  capturing edge. The copy adds its delay to the SRAM pins' latency, and
  the delay line ahead of the register tree grows until the shortest read
  time reaches the aim of 8.4 ns again, as the schedule already does.
- The copy's enable comes from flops on the register tree, which launch
  about 4.5 ns after the copy's clock edge. A request from a unit is a
  registered output, and the AHB request is the bridge's flop, so each
  path to a copy still has about 6 ns of the period. The register file's
  address decode would leave about 2 ns less than the period needs, which
  is why the gates open on the bare AHB request.
- The copies' enables and test enables are on the SRAM side of the
  clock-gating checks of sign-off's timing, which times them like any
  other gate.

Accesses, resets and modes
--------------------------

- AHB register reads and writes are served by csr, which never stops. An
  AHB memory access opens all eight memory gates in the cycle its request
  reaches the core, and the selected memory's gate stays open for the two
  cycles after it, so the read data is registered and returned three
  cycles later as before. This holds in every phase, while the engine
  runs and while the block waits. Memory accesses during a slot are
  refused as before.
- The handshake with clk_fabric is not gated: cdc_bridge's core side and
  its synchronizers stay on the free clock.
- A core reset clears every gate's enable flags asynchronously (engine
  run flag, tail count, access and capture flags, code_alloc's state), so
  all new gates are shut after a reset until the next request or
  ``start``. Flops with a reset are reset with or without a clock. Flops
  without one hold their last value until their unit's next start, and
  no unit reads such a flop before writing it after ``start``.
- A reset in the middle of an access can cut the access short. Memory
  contents after a core reset are undefined, as before.
- Scan shift: scan_en is every new gate's test enable, so the gates are
  transparent while scan_en is high and the eight chains shift through
  every flop as before. The copies beside the macros pass the clock to
  the macros in shift mode too, as the free clock did.
- From shift mode to func mode the gates follow their enables from the
  first cycle with scan_en low. The enable flags hold whatever was shifted
  into them, and the units' own state can start work: an idle
  resp_build that is clocked pulses ``done`` every 4 cycles, which starts
  the engine. So func mode needs a core reset after shift, as it did for
  the units' own state, and the gates may stay open until it.

Expected savings
----------------

Estimates for the waiting phase, from the baseline's figures by unit:

==============================  ==============  ==============================
gate                            waiting, now    expected saving
==============================  ==============  ==============================
memory gates and their copies   39.5 mW         about 39.3 mW (all but the
                                                SRAMs' 0.14 mW of leakage)
engine gate                     7.2 mW          about 7.1 mW
code_alloc gate                 1.4 mW          about 1.4 mW
clock tree behind the gates     11.0 mW         about 7 to 8 mW, the leaves
                                                and branches of about 3,270
                                                of 3,700 ungated flops
==============================  ==============  ==============================

That leaves about 4 to 5 mW while waiting (over 90% below release 1.2
without the allowance, 28 to 29 mW with it). In capture the memory gates
stop every SRAM but the two sample memories, which take one write per 64
cycles, and the engine runs from build_done only. In processing the
memories that the engine reads stay clocked, so the workload's power falls
by less than the waiting phase's.

Verification
------------

- The sign-off testbench and its cases are unchanged and must pass on the
  RTL and the netlists, with the slot latency at most 24,550 cycles.
- A gating testbench (tb/gating) checks every new gate's enable in each
  phase against this plan: closed within the stated number of cycles
  after the block starts waiting, and open before the first use. It also
  covers smp_sof in the first cycle of waiting, smp_sof during an AHB
  access, an AHB memory read while gated, a core reset while gated, and a
  change from shift mode to func mode.
- The layout's scan shift check runs through all eight chains with the
  new gates.
