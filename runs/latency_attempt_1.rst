=============================================
Run: latency, row and column tests at level 2
=============================================

Sources of the first attempt. Synthesis at 909 ps
with the block's constraints, the latency and workload runs of the testbench,
and a scratch run of the testbench with thin primitives added (not committed).

A sliver in the 1-pixel gap between the tile sample rectangles of a row of
quads took 61 cycles to its first entry at 8192 x 4096. The level-2 test
judged each quad as one rectangle, so an edge pair that is satisfied at
different tile rows of the quad accepted it, and every quad along the sliver
cost a cycle of the group select.

The fix tests each super-tile of a level-2 cell as its four tile rows and its
four tile columns, each one tile wide, and accepts a quad when one of its rows
and one of its columns are accepted. This is exact in y for rows and in x for
columns, so a sliver between rows or between columns is rejected. The corner of
the second super-tile and the edge steps of the test are registered in the
select cycle, and the tile tester's edge selects take a copy of the slot
number. Without these two changes the estimate of synthesis missed the clock
by 106 ps and 35 ps.

The scratch run gave these worst figures over all four tiler IDs (count 60,
seed 1).

=========================================== ========== ============
Primitive                                    Before     After
=========================================== ========== ============
Sliver in a tile-row gap, entry at its tip   61         30
Sliver in a tile-column gap, entry at tip    46         31
Sliver along a foreign column                30         30
=========================================== ========== ============

The latency run failed. The bottom-right corner in a full box, which the
testbench counts as direct, took 16 cycles against 15 for the others:

::

   ERROR ... bottom-right corner in a full box: first entry after 16 cycles
   on an idle tiler, other primitives 15

A column that spans the whole super-tile can be met by the primitive in the
other half, so a quad can be accepted that the test of the whole quad rejects.
The attempt was dropped for that reason.

============ ========= ========== =============== ================
Attempt      Cells     Registers  Synthesis slack  Proved bound
============ ========= ========== =============== ================
Before       50,699    8,893      +1 ps            none below 80
Attempt 1    53,054    9,128      +2 ps            44 (as attempt 3)
============ ========= ========== =============== ================

The full testbench was not run on this attempt.
