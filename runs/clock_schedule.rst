clk_core clock schedule
=======================

Release 1.1 clocked the SRAMs with the flops, which left the macro 5.05 ns
of read time from the falling edge at ss, and its tree of 2,640 cells came
out with 0.649 ns of flop skew on sign-off's extraction. The new clock-tree
stage (doc/clock_schedule.rst) puts the SRAM clock pins on a trunk of
their own and holds the register tree back behind a delay line, so that
every read path keeps at least 8.4 ns at the tree. Its leaves aim at a
0.21 ns slew with up to 40 sinks. The outline, pins, SRAM places, supply
grid and every stage before the tree are as released.

Figures of revision 0 come from ``make clock-baseline`` on sign-off's
extraction and activity: release 1.1 on its own sign-off run, the new tree
on run signoff_6 (``make signoff --record`` on commit 242774d). The skew
and power figures equal sign-off's clock_skew_ns and clock_power_mw to
within 0.001.

Release 1.1 against the new tree
--------------------------------

==========================================  ================  ================
figure (revision 0)                         release 1.1       signoff_6
==========================================  ================  ================
clk_core tree cells (buffers, inverters)    687, 1,953        611, 412
clk_core levels to the flops                17 to 22          15 to 19
flop mean at ss, tt, ff (ns)                4.269, 2.435,     6.412, 3.571,
                                            1.654             2.375
flop skew at ss, tt, ff (ns)                0.649, 0.327,     0.296, 0.209,
                                            0.208             0.144
SRAM clock pins at ss (ns)                  3.894 to 4.361    1.362 to 2.413
SRAM pins against the flop mean at ss       -0.375 to +0.092  -5.050 to -3.999
clock gates' flops against ungated, ss      -0.084 to +0.058  -0.082 to +0.062
clock group power at tt (mW)                18.944            15.707
hold buffers (count, um2)                   440, 1,944        292, 1,306
macro read time, margin search (ns)         5.05              10.00
shortest read time, slack plus part (ns)    5.01              8.93
worst setup into the SRAM inputs (ns)       +10.12            +5.16
clk_core setup at ss, hold at ff (ns)       +0.674, +0.115    +0.916, +0.128
clock-pin slew at tt (ps)                   103.5             138.6
==========================================  ================  ================

The margin search raises the SRAM's late derate until a read path fails
and reports the limiting path's macro part there; it follows the most
loaded pin (g_mem[4] dout1[31], 18 fF). The shortest read time is the
smallest slack plus macro part over all 512 read paths (g_mem[1]
dout0[29]: +8.499 + 0.429 ns). Both rest on the macro's typical view.

Attempts
--------

Routed attempts were judged first on the finish stage's own extraction
with ``make clock-baseline`` (clock power there on max-RC wires, against
19.90 mW for release 1.1 on the same kind of wires), then the chosen ones
on sign-off's timing and power checks (``signoff run --only timing,power``).

====  ==========================================  =======  ========  ======  =======
run   change against the one before               skew     clock     read    setup
                                                  (ns)     (mW)      (ns)    (ns)
====  ==========================================  =======  ========  ======  =======
t10   SRAM trunk, delay line, leaves 0.21 ns      0.309    16.62     9.77    +0.38
      and 40 sinks within 200 um
v1    t10, rule on every level but the leaves     0.302    16.50     9.75    +0.33
v2    t10, leaves at 0.24 ns                      0.541    15.81     8.49    +0.60
v5    t10, the router's tree repair on global     0.317    16.62     9.77    +0.36
      routes, SRAM pins held off
v11   t10, setup repaired to 0.6 ns               0.329    16.61     9.77    +0.52
v12   v11 without the setup margin, rule on the   0.339    16.62     9.78    +0.33
      trunk (commit 6bd1972 as run)
v13   v11, tree estimates from the extraction     0.332    17.51     9.82    +0.64
      rules
v16   v11, rule on every clk_core net             0.331    16.38     8.81    +0.52
v17   v16, clkinv_8 trunk                         0.339    16.35     9.01    +0.55
v18   v16, clusters of 30 within 150 um           0.500    16.48     8.61    +0.77
v19   v16, clusters of 64 within 300 um           0.368    16.51     8.62    +0.74
v20   v16, clock nets on met2 to met4             0.467    16.15     8.58    +0.61
v21   v16, clock nets on met1 to met4             0.389    16.63     8.71    +0.69
v22   v16, leaves at 0.22 ns                      0.487    15.38     9.59    +0.70
====  ==========================================  =======  ========  ======  =======

A first balancing of the tree on global routes, which compared each
branch with its siblings and added buffers at the early ones, made the
skew worse (1.19 to 1.41 ns in three runs): a weak buffer ahead of a wide
inverter took several times the delay that it was counted for.

On sign-off's extraction:

==============================================  =====  ======  =====  ======  ======
layout                                          skew   clock   slew   setup   hold
                                                (ns)   (mW)    (ps)   (ns)    (ns)
==============================================  =====  ======  =====  ======  ======
commit 6bd1972 (v11, rule on the trunk)         0.281  15.68   139.7  +0.697  +0.125
6bd1972, rule on every clk_core net             0.298  15.73   134.3  +0.756  +0.126
leaves at 0.215 ns (v28)                        0.656  15.32   139.5  +0.939  +0.114
leaves at 0.22 ns (v22)                         0.505  14.71   143.1  +0.905  +0.102
leaves at 0.22 ns, balanced on global routes,   0.341  14.90   139.6  +0.943  +0.109
three passes from 0.10 ns early (v25)
the same, two passes from 0.15 ns (v26)         0.390  14.78   142.4  +0.797  +0.104
the same, one pass from 0.12 ns (v27)           0.361  14.75   141.6  +0.948  +0.111
signoff_6 (commit 242774d)                      0.296  15.71   138.6  +0.916  +0.128
==============================================  =====  ======  =====  ======  ======

- The rule on every net saved no power on sign-off's extraction and left
  one signal net at 0.7533 ns against the 0.75 ns slew limit, where its
  detour grew.
- Leaves at 0.22 ns meet the power target on their own, but the builder's
  tree then leaves the registers at both ends of the die 0.2 ns early.
  At 0.215 ns the tree came out with 0.656 ns of skew, so the builder's
  skew on routed wires does not follow the leaf aim smoothly.
  The second balancing delays a branch whose registers all arrive early
  against the median on global routes, with estimates from the extraction
  rules. It took the global-route spread from 0.557 to 0.254 ns, but on
  sign-off's extraction the end regions came out late instead, and no
  setting brought the skew to 0.30 ns.
- signoff_6 keeps the leaves at 0.21 ns and meets the skew target with
  4 ps to spare. Its clock group is 17.1% below release 1.1's, against the
  20% target. The SRAM network alone takes 0.81 mW and the delay line
  0.04 mW (sign-off's power of each instance), 4.5% of release 1.1's clock
  power. That is what the early clock costs in wire: 4.8 mm of trunk and
  3.9 mm in each group to reach the clk1 pins at the groups' corners.

Sign-off report excerpts (signoff_6, revision 0)
------------------------------------------------

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    figures: setup_slack_ns=0.9161 hold_slack_ns=0.1277 clock_skew_ns=0.2964
             clock_slew_ps=138.589 clock_latency_ns=6.4111 clock_power_mw=15.7062
    SIGNOFF PASS bauchi_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Picture
-------

``runs/clock_tree.png`` is drawn by ``make clock-image`` (flow/clock_image.tcl)
from revision 0's routed DEF of signoff_6: the register tree's upper nets
in yellow and its leaves in green, the SRAM trunk and group trees in
magenta, the delay line at the west edge in red.

.. image:: clock_tree.png

Not covered
-----------

- The SRAM pins' own clock slew reaches about 150 ps at tt, beyond the
  macro view's slew index (0.04 ns), so the macro's delays there are
  extrapolated. Sign-off's slew check counts the flops.
- The clock power comes from activity simulated without cell delays, as
  sign-off computes it.
