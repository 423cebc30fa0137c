Design review
=============

The plan was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults they could show. A
second review of the plan followed and is recorded in the same way. Each
row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SRAM supply rings sit under the macro's own met3 and met4
       obstructions and are reachable only by via4 from met5. With met5
       reserved and the macros turned by 90 degrees, no SRAM is powered,
       and the grid, macro, LVS and IR checks fail.
     - serious
     - Macros stay unrotated (R0 top row, MX bottom row, MY allowed). The
       block carries the chip grid's horizontal met5 straps across every
       macro's vertical met4 rails. Signals stay on met1 to met4.
     - sign-off grid, macros, lvs and ir at the first full pass; the
       floorplan check holds macro orientation. Result (runs signoff_2 and signoff_4):
       grid, macros, lvs and ir passed, with 0.60% of static drop.
   * - R2
     - Pass 2 with soft x0 in the interference terms diverges at 16
       codes (spectral radius of the Jacobi step above 1 on most
       channels), and pass 2 was worse than pass 1.
     - serious
     - Interference terms use QPSK decisions of x0 and of the previous
       block's estimate. x0 stays soft as the base. In the project's
       model, with estimated channels, pass 2 beats pass 1 at 16 codes
       only above about 11 dB of symbol SNR per code (8 dB at 8 codes),
       because noise in the empty window taps breaks code orthogonality.
       The specification lists this as a risk.
     - model test of pass 2 against pass 1 at 8 and 16 codes (15 dB);
       bench runs workload and codes8 against the model
   * - R3
     - All lanes finish a block together. One symbol-memory write port
       and a one-beat quantizer cannot take 16 results per lane in a
       16-cycle tail, and a 3-lane build missed the cycle budget.
     - serious
     - A 16-entry result buffer per lane drains while the next block
       accumulates. Each lane keeps its x0 values and the decisions it
       needs. I and Q are quantized in the same cycle.
     - bench workload (slot_latency_cycles) at the chosen lane count, and
       one recorded run at 3 lanes
   * - R4
     - With one or two active codes, every lane needs a new operand B
       each cycle, and lanes that share one read port cannot get it.
     - serious
     - The code loop has at least NUM_LANES slots, with idle slots that
       do not accumulate, and the operand B reads of all lanes take turns
       on one port.
     - bench runs codes1 and codes2 against the model
   * - R5
     - Verdicts were taken unconditionally. A late passing verdict after a
       core reset kept undefined estimates, and stray, repeated and
       same-cycle verdicts had no defined outcome.
     - serious
     - A verdict counts only for a hypothesis whose last beat was sent
       since the last accepted slot start and core reset. The first
       passing one is kept within 3 cycles, every other one is dropped
       and flagged. SYM_VALID tells software when the symbol memories can
       be read.
     - bench run verdict, with kept_* checked cycle by cycle
   * - R6
     - With pass 1 and pass 2 paired per block, a lane's first pass 2
       block needs x0 of a block that another lane computes thousands of
       cycles later.
     - moderate
     - Pass 1 runs over all 44 blocks of a hypothesis before pass 2
       starts.
     - bench workload against the model's segment boundaries
   * - R7
     - With one to three active codes, the first feedback read of a block
       comes before the previous block's final estimate is written.
     - moderate
     - The previous block's decisions stay in the lane, so the feedback
       has no memory round trip.
     - bench runs codes1 and codes2 against the model
   * - R8
     - A core reset while the fabric holds a request made the core
       perform a write that had already been answered with ERROR. A
       fabric reset while the core holds an acknowledge let the next read
       complete on the stale acknowledge.
     - moderate
     - After its own reset each side waits until the other side's signal
       is low before it acts.
     - bench run resets: each reset in the middle of an access, then an
       access in the first cycle after the reset ends
   * - R9
     - With only the slave in reset and the master running, the slave's
       idle response completes transfers that never reach the core.
     - moderate
     - rst_fabric_n is the AHB bus reset, shared with the master, which
       drives IDLE during it.
     - bench run resets, with the bench's master held in reset too
   * - R10
     - The reciprocal reads and writes, the shift test's reads of the
       estimate and pass 1's reads of the reciprocals had no memory port.
     - minor
     - The memory table names them: reciprocals on xc port 1 and port 0,
       the shift test on rsp0 port 1, the reciprocal word as operand A.
     - bench workload
   * - R11
     - Most SRAM address and control pins lie on side edges away from the
       data pins, and their 40 ps slew limit is met by no register at the
       slow corner.
     - minor
     - Each port's address and control registers sit at the corner of
       those pins. The constraints set a max transition there and the
       sign-off configuration lists the pins with the reason.
     - sign-off electrical at the first full pass. Result (runs
       signoff_2 and signoff_4): electrical passed, with the SRAM pins
       that the sign-off configuration lists by name (address and write
       mask of both ports, 22 pins a macro, 176 in all) held to the
       constraints' 0.75 ns.
   * - R12
     - The SRAM has only a typical 25 C view. The one 100 C view of this
       macro family reads 5.9 to 7.8 ns after the falling edge, which no
       half-period read could meet.
     - note
     - No fix is possible in the design. Figures that rest on the typical
       view are marked as estimates.
     - the specification and the README state it
   * - R13
     - A shift test that decided each window as its energy formed would
       need all 16 energies stored for a later compare against the
       strongest energy.
     - minor
     - The shift test makes a second pass that recomputes each energy
       after the strongest is known.
     - the second functional change's patch size, counted at its run
   * - Q1
     - Not reached by the first review: whether the soft bits need a
       45-degree rotation for the 1.28 Mcps QPSK mapping.
     - open question
     - Settled in the specification. The TDD mapping puts the four QPSK
       points on the axes (00, 01, 10, 11 to +j, +1, -1, -j), so the soft
       values are Re x + Im x and Im x - Re x, and decisions pick the
       nearest axis point.
     - model unit test of the four points; bench beats against the model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The 23-chip matched filter also collects the head of the next
       symbol, which pass 2 did not remove. With 16 equal codes, two equal
       paths at delays 0 and 7 and no noise, about 9.6 dB of interference
       stayed at any signal level.
     - serious
     - Pass 2 also subtracts R1[k][j] D(x0_j(n+1)), read through xc port 0
       in the same cycles as conj(R1[j][k]) on port 1. Decision products
       need no multiplier, so the cycle count does not change. Each lane
       loads the decisions of the block after its segment at the start of
       pass 2.
     - model test of the two-path case with and without the term
   * - S2
     - A shift that carries M codes has a midamble with the power of all
       M, so its window is sqrt(M) times each code's channel. Pass 2 then
       cancels at the wrong level: with four codes on one shift nothing
       is suppressed.
     - serious
     - The response builder scales each window by round(256/sqrt(M))/256,
       where M is the number of codes in the shift's mask.
     - model test of four codes on one shift with and without the gain
   * - S3
     - With rst_fabric_n through a reset synchronizer, the slave left
       reset two cycles after the bus master, so a NONSEQ transfer in the
       first cycle after the release was lost with an OKAY response.
     - serious
     - rst_fabric_n is released synchronously to clk_fabric, as the AHB
       protocol requires, and resets the fabric logic directly. Its
       recovery and removal are timed against clk_fabric.
     - bench run resets, with a transfer in the first clk_fabric cycle
       after the release

Review of the floorplan changes
-------------------------------

The floorplan changed after the first placement and routing runs: a
197.56 um channel, 105 um bands, mirrored memories, AHB pins at the north
end of the west edge, blockages at the channel mouths, lower router
reserves and three lanes. An independent review recomputed the plan's
figures. The outline, utilization, sizes, IR-drop estimate, cycle budget
and reset rules reproduced. The faults it showed were in the
derivations and the documents, and the specification and integration
notes were corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The channel derivation (335 nets at 2.1 tracks per um, 160 um,
       plus 2 x 22 um of register strips) gave 204 um, more than the
       197.56 um built. The track figure was from the first router
       reserves.
     - moderate
     - Derived again with met3 free of reserve: 2.27 tracks per um,
       148 + 44 = 192 um, 3% under the channel.
     - route_5 and the sign-off run: no overflow, no rule marker
   * - F2, F3
     - The north band also carries the AHB buses (88 nets), and port 1's
       addr1[2:8] sit at the channel end, so the band and mouth counts
       were wrong.
     - minor
     - Counts corrected: 334 nets at the mouth, 152 to 157 in the north
       band over the inner memory (71% of its tracks).
     - route_5: no overflow
   * - F4, F5
     - The west and east channel crossing counts were taken at cuts that
       are not mirror images, and "929 tracks of overflow, no spot over
       100%" read as a contradiction.
     - minor
     - The comparison was dropped from the specification and qualified in
       the run record; the overflow sentence names its 50 um bins.
     - documents
   * - F6
     - The 6.9 um grid rule aligns the band side of the top row and the
       channel side of the bottom row, not both channel edges.
     - minor
     - The specification says which edges it serves.
     - documents
   * - F7, F8
     - The pass-2 saving compared slots without scaling to cycles with
       it, and the builder's cycle count was stale.
     - minor
     - 400 against 528 cycles per block; 754 cycles measured for the
       builder.
     - documents
   * - F9
     - The plan named no timing corners, uncertainty or minimum port
       delays.
     - minor
     - A table of timing conditions in the specification and the minimum
       delays and hold corners in the integration notes.
     - sign-off sdc, corners and slack checks
   * - F10, F11
     - The die margins are 10.12 and 10.88 um, not 10, and the IR-drop
       share did not say which supply or level it was of.
     - note
     - Both stated: margins rounded to whole sites and rows, 3% of 1.80 V
       at the typical corner for the block alone.
     - sign-off ir check


Review of the closure and the revisions
---------------------------------------

After revision 0 and both revisions passed sign-off, the hand-off was
read as a chip integrator reads it. Four items needed a run or a
measurement. A fifth showed up while they were done.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Every SRAM read path rests on the macro's typical view with a 10%
       derate. The family's only 100 C view reads 5.9 to 7.8 ns after
       the falling edge, and nothing said how slow the macro may be
       before a read path fails.
     - serious
     - No design change. The read paths meet setup at ss up to 5.0 ns
       after the falling edge (derate 10.5), which the specification's
       risks, the integration notes and the README now give.
       ``make sram-margin`` repeats the search.
     - sram_margin
   * - C2
     - Revision 2 added 283 cells for about 100 gates, so 371 of the 400
       allowed were used and a late fix on it would not fit.
     - moderate
     - Difference terms joined with one database net, and the new
       compare kept as a net of its own: 198 cells added, 284
       against revision 0.
     - eco_patch, release_1
   * - C3
     - The ECO stage read revision 1's worst path at +0.028 ns and
       sign-off at +0.204 ns, and repair is steered by the stage's
       figure. With the figures aligned, repair stopped at +0.05 ns.
     - moderate
     - The stage extracts with the open extractor and the kit's via
       resistances, as sign-off does, and repairs new logic to 0.25 ns.
       Stage and sign-off now agree (+0.214 and +0.215 ns, revision 1).
     - eco_timing, release_1
   * - C4
     - ECO 1 is held while ECO 2 may ship alone, and revision 2 carries
       both. Nothing showed that ECO 2 applies and works on revision 0.
     - moderate
     - ``make eco2-alone-bench`` in CI applies it to revision 0's
       sources and runs the model tests (54) and the testbench (12
       runs). The notes say what is built in that case.
     - CI
   * - C5
     - The router moves the wires of tree nets next to a patch's new
       cells, with their pins unchanged (13 nets in revision 2), although
       the clock tree is frozen.
     - minor
     - None. The trees' cells, connections and places are kept, as the
       frozen check holds, and sign-off times the moved wires. Holding
       them would need the changed nets routed in a session of their own
       with every other net held as special wiring.
     - eco_patch


Review of revision 3 in metal
-----------------------------

Before revision 3 was signed off, its RTL patch, its spare netlist and
the stage that binds it were read by a reviewer who took no part in the
change. The reviewer proved the spare logic, applied to revision 0's
netlist, against the patched RTL at the three response registers with
every register state free (each of three layouts, and one planted
miswiring failed the proof), ran the unit bench on the patched sources
(3,041 checks passed), and compared the routed DEF with revision 0's:
every net outside the 30 changed ones is textually the same, and
components, pins, supply nets and vias are unchanged. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The stage stopped only on routing rule markers and antennas. Two
       earlier layouts had pins at 0.92 and 0.80 ns against the SDC's
       0.75 ns limit, and the stage passed them.
     - fault
     - The stage stops on any slew, load or fanout violation (revision 0
       has none) and on a negative slack through a spare. With index
       bit 2 tapped directly, as in the 0.80 ns layout, it stops on 4
       pins at 0.82 ns.
     - eco3 (bad input run)
   * - M2
     - The list of changed nets holds database names, whose brackets are
       escaped, and the DEF reader unescaped them, so a tap on a net such
       as ``u_cdc_bridge.hold_addr[2]`` stopped the hold step with
       "changed nets not in the DEF".
     - fault
     - Both sides are compared without escapes.
     - eco3
   * - M3
     - The held clock wires lost their non-default rule, so the router
       kept new wires at the layer's spacing from them: 25 pairs of met3
       wires 0.38 um from clk_core leaves, where the rule asks 0.705 um.
       Sign-off holds such nets to the LEF's spacing only.
     - risk
     - A held wire of a net with a non-default rule is grown by the
       rule's spacing less the layer's own.
     - eco3
   * - M4
     - Revision 3's database, loaded from its DEF, had lost don't-touch
       on all 93 spares, which the next metal change relies on.
     - risk
     - The load step marks every spare again.
     - eco3
   * - M5
     - A moved pin on a clock or scan enable net would not have been
       routed again, with no message.
     - risk
     - The stage stops on a changed net that is not a signal net.
     - by reasoning; the change touches none
   * - M6
     - The stage did not check that a changed net reaches all its pins.
     - risk
     - The stage stops on the router's warning for walled-in pins (the
       case that refused spare_2_4). Opens are left to the sign-off
       command's routing check and LVS.
     - eco3, sign-off routing and lvs
   * - M7
     - A missing hold path was accepted for any spare.
     - remark
     - Accepted only where every startpoint is a held request field.
     - eco3
   * - M8
     - The stage's content hash left out the slow and fast Liberty files
       and the RC settings that it reads.
     - remark
     - Added. After release 1.1 the hash of every stage runs its listing
       as one shell with ``set -e``, so a listed file that is missing or
       unreadable stops the build; the hash of files that are all present
       is unchanged, so no stage reruns.
     - a kit-view hash with a missing LEF named stopped with Error 1,
       where the earlier listing hashed the error away and passed
   * - M9
     - The splice took only the nets from the routed DEF, so a via that
       the router defined would be lost. A ``drives`` pin was not
       checked to be an input.
     - remark
     - The splice stops if the routed DEF's vias differ, and a
       ``drives`` pin must be an input pin.
     - eco3
   * - M10
     - Tapped nets are routed again whole, not extended: the 30 nets
       grew from 4,718 to 8,055 um, net20657 from 834 to 1,485 um.
     - remark
     - None. The stage's extraction and sign-off time every load of the
       rerouted nets.
     - eco3, sign-off slack
   * - M11
     - Revision 3 reads REVISION = 3 without ECO 1 or ECO 2, and the
       interface did not say so.
     - remark
     - The interface says that REVISION names a build and implies no
       feature of revisions 1 and 2.
     - none

Review of the clk_core clock schedule
-------------------------------------

The clock schedule (plan "clk_core clock schedule and tree") and the
first placed tree were read by a reviewer who took no part in either. The
reviewer repeated sign-off's extraction with the open extractor, the
kit's rules and sign-off's via resistances, and matched sign-off's own
figures for release 1.1 to the picosecond (skew 0.649 ns, clock group
18.944 mW, clock-pin slew 103.5 ps). The review read the first routed
tree as well, since it had been routed before the review was asked for.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clock group takes 15.68 mW on the first routed tree, 17.2%
       below release 1.1, against a 20% target. The SRAM trunk and its
       group trees take 0.80 mW of it, and the plan had no budget.
     - fault
     - The plan budgets the tree by part. Three further attempts are in
       the run record; none met 20% with the skew target, and the target
       is pending.
     - clock_schedule
   * - C2
     - The skew of the first routed tree is 0.281 ns on sign-off's
       extraction, 19 ps inside the target, while the router's own
       extraction gave 0.329 ns. The two extractions differ in direction
       from one tree to the next.
     - risk
     - Skew is judged on sign-off's extraction only: the clock report
       reads sign-off's SPEF for every revision.
     - make signoff (clock report)
   * - C3
     - The tree's read-time check took the 200 worst read paths of 512,
       and the commit quoted the margin search's figure, which follows the
       most loaded pin, for the read time.
     - fault
     - The check takes all 512 paths and stops if any is missing. The
       record gives both figures under their own names.
     - clock_schedule
   * - C4
     - The leaf slew aim leaves about 10 ps against the 150 ps clock-pin
       limit at tt (139.7 ps), and ECO flops join existing leaves.
     - risk
     - Kept at 0.21 ns, and 0.22 ns was tried (143 ps, see C1). Revision
       2's three new flops on one leaf took it to 154.5 ps in run
       signoff_6, so a revision's new flops are now spread over the
       leaves of their nearest flops (144.2 ps).
     - signoff_6, signoff_6_eco2
   * - C5
     - The group trees' leaves to the clk1 pins ran on met2 without the
       non-default rule, and the plan said otherwise. Slew at the SRAM
       clock pins reaches 152 ps at tt, beyond the macro view's slew
       index.
     - fault
     - Every net from the trunk to the SRAM pins takes the rule; the plan
       says where the trunk runs. The SRAM pins' slew stays outside
       sign-off's check, which counts the flops.
     - clock_schedule
   * - C6
     - The plan put the setup loss into the SRAM inputs at 3.5 ns; it is
       4.9 ns (+10.19 to +5.32 ns).
     - remark
     - Corrected.
     - clock_schedule
   * - C7
     - The costs omitted the port inputs, which get no common-path credit
       across the delay line: hold before repair fell to -0.185 ns at the
       tree stage.
     - remark
     - Added to the costs. Repair pads them, and routed input hold is
       +0.17 ns at ff.
     - clock_schedule
   * - C8
     - The plan gave no insertion delay for the integrator, which grows by
       2.1, 1.1 and 0.7 ns at ss, tt and ff.
     - remark
     - The plan and the integration notes give the new figures.
     - integration notes
   * - C9
     - The delay line's fine cell drives the register root's wide
       inverter and takes 0.35 ns, not 0.19 ns, so the line overshoots
       the aim.
     - remark
     - Left as is: the overshoot adds read time.
     - clock_schedule
   * - C10
     - The derivation left out the falling edge's shorter latency, the
       dout wire, and that the family's 7.83 ns is a typical-process
       figure, which a further 10% derate would take to 8.61 ns.
     - remark
     - Stated in the plan.
     - plan
   * - C11
     - The plan did not say how revisions 1 to 3 follow a new base.
     - remark
     - They are rebuilt by their own stages on the new base. Their frozen
       exceptions were produced again by make eco-except and did not
       change; revision 3's stage now avoids, by a further attempt, any
       spare whose pin the held wires shut in (spare_2_5 on this base).
     - make signoff, all revisions

The review also found the trunk's polarity right (eight inversions to the
east group, four to the west), hold at the read outputs (+4.55 ns) and into
the SRAM inputs (+1.35 ns) at ff, no latency, exception or derate in the
SDC for the schedule, and setup and hold within their targets. Two slips
in the text (the release's leaf count, and a typical-corner figure read on
max-RC wires) were corrected.

Review of the power plan
------------------------

The plan for the new clock gates (plan "bauchi_jd power") was read before
the RTL changed by a reviewer who took no part in it. The reviewer built
the plan's gating into a copy of release 1.2's RTL, ran the twelve
sign-off testbench runs on it (all passed, slot latency 24,308 cycles),
and worked each hazard through the RTL cycle by cycle. The gating
testbench was then written from the plan by someone other than the RTL's
author, and found two more points while it was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan said that the macro holds its outputs between accesses,
       so the held read data registers equal what a free clock gives. The
       kit's model drives dout unknown one time unit after every rising
       edge, selected or not, and the view has an unconditioned
       falling-edge arc. Write 0xCAFE0005 to word 5, read it on port 1 in
       cycle c: with a free clock p1_rdata holds it in c + 3 only, gated
       it keeps it from c + 3 on.
     - minor
     - The plan states the rule the design relies on: read data is
       defined in cycle c + 3 only, and every unit takes it there
       (``mem_wait``, the reciprocals' wait count, code_alloc's valid
       pipeline). No function changes.
     - gating testbench (outputs of a gated and a forced-open instance
       compared in every cycle)
   * - P2
     - After scan shift an idle resp_build, clocked through its
       transparent gate, pulses ``done`` every 4 cycles and so starts the
       engine, whose gate then stays open until the core reset. The plan
       named only the enable flags as shifted state.
     - remark
     - The plan says that units' own state can open gates after shift,
       and that func mode needs a core reset after shift.
     - gating testbench, shift to func scenario
   * - P3
     - The engine gate's 31-cycle tail has no visible need: the lane
       enables were low at least 4 cycles before ``done`` in every slot,
       and a 7-cycle tail passed every functional check.
     - remark
     - Kept as a margin over the lanes' 14-cycle hold, at 31 engine
       clock cycles per slot. The plan gives the measured figures, and
       the testbench holds the gate to 31 cycles.
     - gating testbench (a 7-cycle tail is a planted fault)

The review also worked through the first sample (smp_sof in any cycle,
the first cycle of waiting and during an AHB access), every access phase
(request, macro, capture, and the register file's read three cycles
later), the pulses and handshakes, resets alone and in mid-access, mode
changes, code_alloc's ``busy``, and the copies of the memory gates on the
SRAM trunk: their enable paths keep about 5.6 to 6.6 ns of the period at
ss, their hold is met through the offset, and the delay line restores the
read time. It found no fault in these.
