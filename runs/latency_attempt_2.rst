==================================================
Run: latency, row and half-column tests at level 2
==================================================

Sources of the second attempt. Synthesis at 909 ps
with the block's constraints. No simulation was run on this attempt.

The column tests of the first attempt span both halves of a super-tile. Here
each half has its own four columns, two tiles tall, so both rectangles of an
accepted quad lie inside it, and level 2 never accepts a quad that the test of
the whole quad rejects. That is 24 rectangles a cell against 8 before, each a
sum of the carry-save corner and two steps.

The estimate of synthesis missed the clock:

::

   [FLOW-040] 54133 cells, 8893 of them registers, area 24578.0; the clock of
   909 ps is missed by 184 ps
   [FLOW-046] the latest path runs from u_walker.level2_carry[3] to
   u_walker.cell_count[2]

Selecting the cell count by the push, instead of adding the push, left it at
98 ps short. With the registered edge steps and the copied slot number of the
first attempt it was still 98 ps short (54,538 cells). The four-term sums of
the test and the accept logic behind them do not fit in the cycle of the push.

============ ========= ========== =============== ================
Attempt      Cells     Registers  Synthesis slack  Proved bound
============ ========= ========== =============== ================
Before       50,699    8,893      +1 ps            none below 80
Attempt 2    54,538    9,128      -98 ps           44 (as attempt 3)
============ ========= ========== =============== ================
