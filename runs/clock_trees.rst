Clock, reset and scan enable trees
==================================

At detailed placement the worst clk_core path was the core reset's
recovery check, +0.48 ns at ideal clocks. Placement repair had strung the
net from reset_sync's output multiplexer to its 1,899 RESET_B and SET_B
pins as a chain: 270 buffers, 46 deep, 11.72 ns of arrival::

    u_core_reset.second$_DFF_PN0_/Q (sdfrtp_1)        0.66
    _036023_/X (mux2_8)                               1.06
    load_slew20072/X (buf_6)                          1.28
    ... 44 more buffers ...
    load_slew22651/X (buf_6)                         11.71
    u_jd_engine.u_seq.sym1_p1[46]$_DFF_PP0_/RESET_B  11.72   slack 0.48

scan_en was strung the same way to its 13,660 pins (1,265 buffers and
inverters, 27 deep). Only 1,899 flops have an asynchronous reset; the
other registers of the 13,654 have none.

Fix
---

The clock-tree stage (flow/cts.tcl) traces both nets back from their load
pins, checks that no pin sees its signal inverted, hangs every pin on the
root net again and deletes the chain. The clock trees are built first,
then each control net gets a tree of its own from the tree builder. With
the clocks' leaf slew (about 0.16 ns) the scan enable tree took 4,987
buffers, so the control trees aim at 0.45 ns (CONTROL_TREE_SLEW), which
the 0.75 ns limit covers.

=====================  ===========================  ==========================
net                    placement repair             tree
=====================  ===========================  ==========================
core reset, 1,899      270 buffers, 46 deep         53 buffers, 6 deep
scan_en, 13,660        1,265 cells, 27 deep         356 buffers, 7 deep
=====================  ===========================  ==========================

The clock trees: clk_core has 13,551 sinks behind 2,640 buffers, 17 to 22
deep, with 4.06 to 4.17 ns of latency (114.6 ps of skew at the slow
corner by the builder's estimate). clk_fabric has 119 sinks, 26 buffers
and 7.8 ps of skew. The eight SRAMs' clk0 and clk1 are on the register
tree: in the finished block they arrive 3.63 to 4.38 ns (early to late)
at the slow corner against a mean of 4.13 ns at the registers, and 1.39
to 1.65 ns against 1.56 ns at the fast corner (sram_clock.txt of each
stage). The
six clock gates (sdlclkp) stay and are balanced with the rest, about
2.4 ns into the tree.

After the tree the SDC is read again with clock_tree_built set, so the
port budgets count from the mean arrival, and both modes are loaded
(func at ss_100C_1v60 and ff_n40C_1v95, shift at the same two corners)
so that hold repair sees the scan paths too. Repair then aims at +0.1 ns
of setup and +0.1 ns of hold.

===========================================  ==============  ===============
figure (placement estimates, route_5 chain)  before repair   after repair
===========================================  ==============  ===============
worst setup slack, all scenes                +0.90           +0.91 (clk_core)
clk_fabric setup WNS, slow                   not reported    +4.27
worst hold slack, all scenes                 -0.07           +0.10
===========================================  ==============  ===============

On the first placement (before the floorplan change of
route_congestion.rst) the same stage found -0.44 ns of hold before repair,
on the removal check of rst_fabric_n, whose input delay counts from the
mean arrival of the clk_fabric tree.

In the finished block the reset's worst recovery slack is +2.54 ns at
the slow corner (propagated clocks, extracted wires), against +0.48 ns at
ideal clocks before.

Sign-off's clock check (tree built, clock-pin slew, port registers
within their window) passed on the routed blocks of route_3 and route_5; see
route.rst.
