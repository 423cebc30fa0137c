clk_core clock schedule and tree
================================

clk_core (12.207 ns) clocks 13,535 flops, six clock gates and the 16 clock
pins (clk0, clk1) of the eight SRAMs. The SRAM's view gives read data as a
falling-edge arc, so a read leaves the macro half a period before the
rising edge that captures it in p0_rdata or p1_rdata. Release 1.1 clocks
the SRAMs and the flops alike, which leaves the macro at most 5.05 ns of
read time from the falling edge at ss (run record "SRAM read margin at the
slow corner"). The family's only 100 C figures reach 7.83 ns at 27.6 fF. We
clock the SRAMs early instead, from a trunk of their own, and delay the
register tree by what the read time needs. The tree itself makes the
schedule: the sign-off SDC has no latency, exception or derate for it.

Read time
---------

A read path starts at the falling edge at the SRAM pin (late, derated by
1.05), runs through the macro (its typical view, derated by 1.10) and ends
at a flop's setup before the next rising edge (early, derated by 0.95). The
two clock paths share only the clock port, so there is no common path to
credit. With L_f the flops' latency and L_s the SRAM pin's:

    R <= T/2 + 0.95 L_f - 1.05 L_s - uncertainty - setup

With T/2 = 6.104 ns, 0.367 ns of setup uncertainty and about 0.43 ns of
setup time for the capturing scan flop, a read time R of 7.9 ns needs

    0.95 L_f - 1.05 L_s >= 2.59 ns

L_s is the falling edge's latency, about 0.16 ns shorter than the rising
edge's at ss, and the short wire from dout to the flop is left out. At the
tree we aim at R = 8.4 ns, which leaves 0.5 ns for routing and extraction.
The aim is checked on all 512 read paths, as each path's slack plus its
macro part, because the macros' loads and wires differ.

The family's 7.83 ns is a typical-process figure at 1.8 V and 100 C. Under
the macro's 10% derate an arc of 7.83 ns would need 8.61 ns of read time,
more than the 7.9 ns target, so the target covers the family's figure as it
stands and not a slow view derated again.

Costs of the offset
-------------------

=======================================  =========================================
path                                     effect
=======================================  =========================================
into the SRAM inputs, setup at ss        loses about 1.05 L_f - 0.95 L_s plus
                                         the SRAM's faster edge, 4.9 ns of
                                         release 1.1's +10.19 ns
into the SRAM inputs, hold at ff         gains the offset (about 1.5 ns at ff)
out of the SRAMs, hold at ff             checked from the falling edge against the
                                         rising edge before it, so half a period
                                         ahead of the offset
scan shift                               the SRAMs are on no chain, and their
                                         inputs' flops are timed as in func mode
port budgets                             count from the flops' mean arrival, so
                                         the budgets stay; the insertion delay
                                         that an integrator sees grows by about
                                         2.1 ns at ss, 1.1 ns at tt and 0.7 ns
                                         at ff
port inputs, hold at ff                  an input delay counts from a reference
                                         pin and gets no common-path credit, so
                                         the 5% derates apply across the delay
                                         line; repair pads the few inputs that
                                         need it
=======================================  =========================================

SRAM trunk
----------

- The trunk leaves the clock port on the west edge (y = 238 um) with an
  inverter, rises to the channel between the SRAM rows (y = 631 um, the
  middle of the SRAM clock pins) and runs east along it.
- Its stages are clkinv_16, at most 700 um apart (SRAM_TRUNK_SPAN). An
  inverter at ss is about twice as fast as a buffer of the same drive,
  and 700 um of met3 or met4 is a light load for it.
- Each SRAM group has a driver in the gap between its two columns, where
  its four clk0 pins face each other. The west driver hangs on the stop
  nearest the group's centre, the east one ends the trunk. A driver is an
  inverter or a buffer, whichever makes the count of inversions even.
- From each group driver the tree builder builds a small tree to the
  group's eight pins (the four clk1 pins lie at the group's corners,
  1.4 mm apart).
- Every net of the trunk and of the group trees takes the tree's
  non-default rule (double spacing). The router keeps clock nets to met3
  and met4 where it can. In the middle of the die the trunk crosses the
  standard-cell rows, since the channel ends at the SRAM groups.

Expected latency at ss, placement estimate: 1.6 to 1.8 ns at the west group
and 2.6 to 2.8 ns at the east group.

Register tree
-------------

- The tree builder builds the tree of the flops and the six clock gates,
  with the SRAM pins taken off the clock net while it runs. Gated branches
  are balanced with the free ones by the builder.
- Release 1.1's tree had 2,640 cells for 13,551 sinks, 2,149 of them
  leaves with about 6 sinks each, at a leaf slew aim of 0.163 ns at ss. Clock-pin slew at the
  typical corner came to 0.104 ns against the 0.150 ns limit. We raise the
  leaf aim to 0.21 ns at ss (about 0.135 ns at the typical corner) and let
  a leaf drive up to 40 sinks within 200 um, so that the slew limit sizes
  the clusters and no more buffers are built than that.
- A delay line between the clock port and the register tree's root sets
  the offset: clkdlybuf4s50_2 cells (about 0.8 ns each at ss) while the
  shortest read time is more than 0.9 ns short of the aim, then clkbuf_4
  cells (about 0.19 ns) until it is reached. The line is common to every
  flop, so it moves no flop-to-flop path.

Expected register latency at ss: about 6.3 ns (release 1.1: 4.27 ns).

Power
-----

At tt with the sign-off workload's activity, release 1.1's clock group takes
18.94 mW: 5.98 mW inside its cells and 12.97 mW on its nets. Most of the
flops behind the lane gates run 37% of the time and those behind the
other three gates about 1%, so the ungated tree, about 3,700 flops and all
upper levels, carries most of it. Fewer, fuller leaves cut the cells'
internal power and the upper tree's wire. The SRAM trunk adds its own
wire, about 13 mm.

The budget by part, against the 20% target (15.15 mW), with the figures of
run signoff_6 (sign-off's power of each instance):

=================================  ==========  ==========
part                               budget      signoff_6
=================================  ==========  ==========
SRAM trunk and group trees         0.8 mW      0.81 mW
delay line                         0.05 mW     0.04 mW
clock gates                        0.03 mW     0.03 mW
clk_fabric tree                    0.3 mW      0.25 mW
clk_core register tree             14.0 mW     14.58 mW
whole clock group                  15.15 mW    15.71 mW
=================================  ==========  ==========

The register tree is 0.6 mW over its share. Leaves at 0.22 ns bring it
within, but leave more skew than its target allows (run record
clock_schedule), so the power target stays open. Without clk_fabric's tree
the clock group of clk_core is 15.46 mW against release 1.1's 18.61 mW,
17.0% less.

Measurement
-----------

``make clock-baseline`` measures every layout the same way (tree cells and
levels, flop and SRAM pin arrivals per corner, clock gates, clock power with
the workload's activity, hold buffers and the SRAM read margin). Attempts
at the tree stage are judged on placement estimates against release 1.1's
own tree-stage figures (0.113 ns of ss skew and 19.34 mW), routed ones on
extraction, and the targets on sign-off's extraction.
