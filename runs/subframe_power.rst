Subframe power
==============

Sign-off's power figure comes from the workload run: two slots back to
back, with no waiting between them. In the handset the block takes one
slot per 5 ms subframe (409,600 clk_core cycles) and then waits for the
next. ``make subframe-power`` measures each phase of one subframe on the
routed netlist. The subframe testbench (tb/subframe) runs case full16a at
one chip every 64 cycles with sb_ready high, sends a passing verdict, and
then waits with both clocks running and the bus idle, apart from one AHB
read of a memory word (sym0 word 0) and one of the STATUS register. The
netlist runs with the kit's cell models and no delays, and writes one
activity file per phase. The timer reads each at tt with sign-off's
extraction.

Phase boundaries, counted from the cycle that takes smp_sof (the same on
the RTL and the netlist):

==========  ========  ========  =======  =======
phase       from      to        cycles   share
==========  ========  ========  =======  =======
capture     0         55,232    55,232   13.48%
processing  55,232    79,540    24,308   5.93%
waiting     79,540    409,600   330,060  80.58%
==========  ========  ========  =======  =======

The waiting phase is simulated for 16,384 cycles and weighted by its full
length, so its verdict and two AHB reads count 20.1 times. A run with
32,768 waiting cycles gave 60.9528 mW against 60.9531 mW.

How the figures are made
------------------------

- Activity is sampled at the clk_core edges. Against a run sampled at
  every time step, all 66,969 nets had the same transition counts in
  capture and processing.
- The script removes the clocks from the constraints before it reads the
  activity, since the timer would otherwise give every clock pin the full
  clock rate, also behind the clock gates. The clock group is traced from
  the clock ports (buffers, inverters and gates of both trees).
- Gates and layout buffers carry top-level names after synthesis. Each is
  put in the unit of the registers and SRAMs that it feeds, or in "shared
  logic" where it feeds several.
- The SRAM's typical view charges each clock pin 13.8 pJ per edge whatever
  the port does, so the SRAM figures are estimates. The script's copy of
  the view makes the read arcs combinational, so that the timer takes the
  read data's activity; no power value changes.
- The limits add 3.0 mW to every SRAM in sign-off's power figure
  (power.macro_mw), whatever the SRAM does. The script shows this
  allowance on a line of its own and gives totals without and with it.
- There are no cell delays, so glitch power is left out, as in sign-off.
- The script stops on a missing activity file, a net without activity, a
  phase that does not match the testbench's boundaries, and a report line
  that it cannot read (``make subframe-power-bad``: a folder without the
  processing phase's file and a capture file without one net of the
  engine's broadcast bus each stop it with their own message).

Baseline: release 1.2
---------------------

Run release_1_2 on revision 0's routed netlist and sign-off's tt SPEF of
run signoff_6 (38 min 48 s, of which 37 min is the netlist simulation).

=============================  ========  ==========  =======  ========
mW                             capture   processing  waiting  subframe
=============================  ========  ==========  =======  ========
clock                          12.37     23.50       11.03    11.95
sequential                     17.44     49.59       13.59    16.24
combinational                  2.03      18.50       0.00     1.37
macro                          36.34     36.36       36.34    36.34
leakage (in the groups)        0.142     0.142       0.142    0.142
total                          68.19     127.95      60.95    65.90
SRAM allowance                 24.00     24.00       24.00    24.00
total with allowance           92.19     151.95      84.95    89.90
=============================  ========  ==========  =======  ========

By unit (without the allowance):

=============================  ========  ==========  =======  ========
mW                             capture   processing  waiting  subframe
=============================  ========  ==========  =======  ========
clock tree                     12.35     23.45       11.01    11.93
g_mem[0..7], each about        4.95      4.95-5.03   4.94     4.94
u_jd_engine without the lanes  7.44      9.68        7.18     7.37
lanes 0, 1, 2 together         5.07      49.97       0.01     3.65
u_code_alloc                   1.37      1.41        1.36     1.36
u_csr                          0.83      0.83        0.83     0.83
u_slot_capture                 0.53      0.51        0.51     0.51
u_cdc_bridge                   0.34      0.34        0.34     0.34
shared logic                   0.20      1.61        0.00     0.12
all other units                0.47      0.27        0.22     0.25
=============================  ========  ==========  =======  ========

Capture and processing weighted by their cycles give 86.45 mW without the
allowance, against sign-off's 86.01 mW for its workload (110.01 mW less
the 24.0 mW allowance). The groups agree as well: clock 15.77 against
15.71, sequential 27.27 against 27.08, combinational 7.06 against 6.88,
macro 36.35 against 36.35.

While the block waits, it takes 92.5% of its capture power. The SRAM
clock pins take 36.2 mW of the 60.95 mW, the clock tree 11.0 mW, the
engine's ungated flops 7.2 mW and code_alloc 1.4 mW, all with nothing to
do. The lanes, chan_est, shift_test and resp_build, behind the six gates
of release 1.2, take almost nothing.

The targets of release 1.3 against this baseline:

=====================================  ==============  ==================
target                                 without         with allowance
                                       allowance
=====================================  ==============  ==================
waiting, at least 75% below            15.24 mW        21.24 mW
subframe average, at least 40% below   39.54 mW        53.94 mW
=====================================  ==============  ==================

With the allowance the waiting target is out of reach of any design: the
allowance alone is 24.0 mW, 28% of the baseline, whatever the SRAMs do.

Gated design, trial layout
--------------------------

The gated RTL (plan "bauchi_jd power") was laid out twice in a build
folder of its own before the change landed. Both trials ran sign-off's
timing and power checks alone (``signoff run --only timing,power``), and
the second also ``make clock-baseline`` and ``make subframe-power`` on
that run's extraction. These are trial figures, not sign-off's.

==================================  ===========  ===========  ===========
figure (revision 0)                 release 1.2  trial 1      trial 2
==================================  ===========  ===========  ===========
setup at ss (ns)                    +0.916       +0.705       +0.925
hold at ff (ns)                     +0.128       +0.097       +0.148
flop skew at ss (ns)                0.296        0.365        0.283
shortest read time (ns)             8.93         8.71         8.95
clock group, workload (mW)          15.71        11.36        12.52
sign-off power, workload (mW)       110.01       65.17        66.56
==================================  ===========  ===========  ===========

- Trial 1 used release 1.2's settings. The tree builder spent skew on
  timing and left the memory wrappers' flops 0.17 to 0.19 ns early, the
  worst setup path was a lane multiplier path inside one gated branch
  (data path, not the gates), and the AHB inputs lost hold at ff against
  the new clk_fabric tree.
- Trial 2 bounds the register tree's skew at 0.2 ns, repairs setup to
  0.8 ns at the tree stage and 0.75 ns after global routing, and hold to
  0.12 ns after global routing (flow/config.mk).

Subframe power of trial 2 (16,384 waiting cycles, as the baseline):

=============================  ========  ==========  =======  ========
mW                             capture   processing  waiting  subframe
=============================  ========  ==========  =======  ========
clock                          7.86      23.46       4.52     6.09
sequential                     8.58      45.71       2.00     5.48
combinational                  2.15      19.95       0.00     1.47
macro                          1.22      6.93        0.15     0.69
total                          19.80     96.05       6.66     13.74
total with allowance           43.80     120.05      30.66    37.74
=============================  ========  ==========  =======  ========

==============================  ============  ==============  ===========
target                          release 1.2   trial 2         change
==============================  ============  ==============  ===========
waiting                         60.95 mW      6.66 mW         -89.1%
waiting with allowance          84.95 mW      30.66 mW        -63.9%
subframe average                65.90 mW      13.74 mW        -79.2%
subframe with allowance         89.90 mW      37.74 mW        -58.0%
==============================  ============  ==============  ===========

While waiting the memory units fall from 4.94 to 0.025 mW each, the
engine outside the lanes from 7.18 to 0.04 mW, code_alloc from 1.36 mW to
nothing and the clock tree from 11.01 to 4.51 mW. What is left is the
clock tree to the always-on units and the gates (4.5 mW), csr (0.83 mW),
slot_capture (0.51 mW), cdc_bridge (0.34 mW) and the AHB slave (0.14 mW).
The slot latency is 24,308 cycles, as before.

Signed-off layout, run signoff_7
--------------------------------

``make subframe-power SUBFRAME_NAME=signoff_7`` on revision 0 of run
signoff_7, which also carries the mended drain of the slot end (run
record rtl_freeze), with sign-off's tt SPEF of that run. The phase
boundaries are those of the baseline, and the slot latency is 24,308
cycles.

=============================  ========  ==========  =======  ========
mW                             capture   processing  waiting  subframe
=============================  ========  ==========  =======  ========
clock                          7.41      23.12       4.03     5.62
sequential                     8.60      45.79       1.99     5.48
combinational                  2.09      19.43       0.00     1.44
macro                          1.22      6.93        0.15     0.69
total                          19.31     95.27       6.17     13.23
total with allowance           43.31     119.27      30.17    37.23
=============================  ========  ==========  =======  ========

==============================  ============  ==============  ===========
target                          release 1.2   signoff_7       change
==============================  ============  ==============  ===========
waiting                         60.95 mW      6.17 mW         -89.9%
waiting with allowance          84.95 mW      30.17 mW        -64.5%
subframe average                65.90 mW      13.23 mW        -79.9%
subframe with allowance         89.90 mW      37.23 mW        -58.6%
sign-off's workload power       110.01 mW     65.98 mW        -40.0%
==============================  ============  ==============  ===========

The waiting target with the allowance stays out of reach, as above. The
clock tree takes 4.02 mW of the waiting phase, csr 0.83 mW, slot_capture
0.51 mW, cdc_bridge 0.34 mW and the AHB slave 0.14 mW. Each memory unit
takes 0.025 mW and the engine outside its lanes 0.04 mW.
