===================================================
Run: latency, resolved corners for the level-2 test
===================================================

Sources of the third attempt, the one kept (commit 604af76).
Synthesis at 909 ps with the block's constraints, the testbench through the
sign-off command (design and bench groups), and a scratch run of the testbench
with thin primitives added (not committed).

The level-2 test of the second attempt is kept: four tile rows and the four
tile columns of each half of a super-tile, 24 rectangles a cell. The select
cycle now resolves both super-tile corners to plain 34-bit values, so that
each sum of the test has three terms, and the cell origin is taken from the
first corner without an adder. The unpack stage gives the greatest corner of
the first tile instead of that of the first quad, which removes the per-tile
corner offset from the context slots.

Synthesis met the clock:

::

   [FLOW-040] 55118 cells, 8903 of them registers, area 24685.2; the clock of
   909 ps is met with 3 ps to spare
   [FLOW-046] the latest path runs from u_walker.quad_depth_greatest[3] to
   u_walker.u_depth_range.lane_high[192]

The ideal-clock figures before repair are -359 ps worst and -126,521 ps total
against -276 ps and -122,027 ps before. Without the registered edge steps the
count was 55,603 cells (+1 ps), and without the copied slot number the clock
was missed by 35 ps.

The scratch run covered the thin primitives below at 8192 x 4096 for every
tiler ID, with 120 random thin triangles a tiler for seeds 1, 2 and 3. Each
figure is the worst over the tiler IDs, in cycles from capture to first entry.

================================================== ======== ========
Primitive                                          Before   After
================================================== ======== ========
Sliver in the gap between two tile rows            61       30
Sliver in the gap between two tile columns         46       30
Sliver along a foreign row of super-tiles          18       18
Sliver along a foreign column of super-tiles       30       30
Diagonal sliver through foreign super-tiles only   21       21
Sliver ending at an acute vertex in a corner cell  15       15
Thin triangles from the seeded search (1,440)      27       24
Small primitive behind a sliver with no entry      30       30
================================================== ======== ========

The remaining cost is at level 1. A child that the sliver meets only in a gap
or in the foreign column between its super-tiles still takes a cycle of the
level-2 select, and a sliver can meet 16 of them. The bound reasoned in the
specification, section 4.3, is 44 cycles, so the limit of 16 cycles is still
missed. A row test per tile row at level 1 would remove the gap case and costs
64 more rectangles, which was not built.

============ ========= ========== =============== ========= ==============
Attempt      Cells     Registers  Synthesis slack  Worst     Tiles a lane
============ ========= ========== =============== ========= ==============
Before       50,699    8,893      +1 ps            61        0.93
Attempt 3    55,118    8,903      +3 ps            30        0.93
============ ========= ========== =============== ========= ==============

The cell growth is 4,419, above the 1,500 planned for this change, and the
cell area grows by 444 um2 (1.8%). The sign-off bench passed all 14 items,
with 15 cycles on the latency run and 7.4637 tiles a cycle on the workload.
Placement timing was not run. The bound of 44 cycles is reasoning, not a
formal proof, and the scratch cases are not part of the testbench.
