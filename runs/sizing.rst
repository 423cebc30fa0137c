Lane count
==========

The first full synthesis ran with NUM_LANES = 4, the plan's value, at the
slow corner with the register-keeping rules of the flow.

========  ======  =========  ===================  ============================
lanes     cells   registers  area with SRAMs      slot latency (unit bench)
========  ======  =========  ===================  ============================
4         56,123  16,228     2,993,628 um2        18,188 cycles
3         47,400  13,654     2,872,247 um2        24,306 cycles
========  ======  =========  ===================  ============================

The planned size is about 36,000 cells. Three lanes comes nearest it, and
three is the lowest lane count that the architecture accepts, so
NUM_LANES is 3. Each lane is about 9,000 cells (2,218 flops, mostly the
accumulator file, the result buffer and the x0 values, and four 16 x 16
multipliers), and the front-end units together about 9,400. The cell
estimate of the plan (0.45 mm2) was low: the synthesized cells take
0.596 mm2 at three lanes.

At three lanes the slot takes 24,306 cycles from the last chip to the
last beat (16 codes, full mask, sb_ready high), 19% under the budget of
30,000. The figure comes from the engine's unit bench on the seven model
cases, all of which matched the model bit for bit at 3, 4, 5 and 6 lanes.
At four lanes the placed design had +0.594 ns on clk_core, so the change
of lane count was made for size, not for timing.

Not checked: the four-lane build was not taken past detailed placement.
