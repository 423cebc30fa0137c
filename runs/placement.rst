Placement at three lanes
========================

The flow ran synthesis, floorplan, power grid, global placement with scan
stitching and spares, and detailed placement on the three-lane netlist.

===================  =================================================
item                 value
===================  =================================================
die                  5048.50 x 1262.08 um (4:1)
core                 5028.26 x 1240.32 um, 456 rows
utilization          46.05% at the start, 50% as placed
clk_core setup       WNS +0.484 ns, TNS 0
clk_fabric setup     WNS +4.600 ns, TNS 0
hold                 -0.000 ns at ideal clocks (no tree yet)
overflow             929 tracks, no spot over 100%
static drop          16.9 mV (0.94%) worst, default activity, estimate
===================  =================================================

Worst paths at the slow corner:

- Recovery of the core reset, u_core_reset.second to
  u_jd_engine.u_seq.sym1_p1[46]/RESET_B, +0.48 ns. The released reset
  reaches about 13,600 flops through one buffer chain of about 40 stages
  that repair built. It needs a reset tree before the clock tree.
- u_shift_test.low_re[7] to u_shift_test.square_re[22], +0.98 ns, a
  one-cycle squarer built as a ripple of about 12 full adders.
- u_chan_est.beta to u_chan_est.acc_im, about +1.07 ns, and the lane
  multiplier stage opa_im to m_ii, +1.08 ns.
- clk_fabric: ahb_haddr[6] to u_ahb_slave.hresp, +4.60 ns.

Both clocks are within the 5% target of the trial netlist (-0.61 ns on
clk_core, -0.96 ns on clk_fabric) with room. The SRAM port registers sit
next to their pins: 117 to 121 of each macro's 121 pins are driven or read
by their own register, at a mean distance of 12 to 15 um.

Not run at this stage: the clock tree, hold repair, routing and shift
mode timing (shift was held only by the early sign-off check). The drop
and the SRAM-related slack are estimates, since the SRAM has only a
typical view.

The picture is the placement view that flow/images.tcl draws (make images),
scaled to 1200 pixels wide with ImageMagick.

.. image:: placement.png
