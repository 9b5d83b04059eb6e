=====================================================
Run: latency, owned super-tiles and strips at level 1
=====================================================

Sources of the fourth attempt, started from the
committed walker of the third. Synthesis at 909 ps with the block's
constraints, and every run of the testbench in a direct Verilator build of the
design and bench files. Placement was not run.

After the third attempt a level-1 child still cost one cycle of the level-2
select whenever the widened primitive met its rectangle in the foreign
super-tile between its two owned ones, or in a gap between tile rows. A
sliver along a row gap met 15 such children ahead of its entry, and one down a
foreign column met 15 as well, so both took 30 cycles.

Here the level-1 test no longer tests a child as one rectangle. It tests each
owned super-tile of the cell (32 rectangles), each tile row across the width of
the cell (16 rectangles) and each owned tile column down the height of the cell
(32 rectangles). A child is accepted when one of its two owned super-tiles, one
tile row of its super-tile row and one tile column of its super-tiles are all
accepted. The corner offsets of the five groups are added to the carry-save
corner in the select cycle, ahead of the pick, so each sum of the test keeps
four terms. The level-0 and level-2 tests are unchanged.

The latency run measured the cases below at every tiler ID. Each figure is the
worst over the tiler IDs, in cycles from capture to first entry. The figures
before are those of the sign-off bench on the committed walker.

================================================== ======== ========
Case of the latency run                            Before   After
================================================== ======== ========
Sliver in a tile-row gap, base in the last column  30       21
Sliver in the gap between the quad rows            30       21
Sliver wholly inside a gap, primitive behind it    30       18
Sliver along a foreign row of super-tiles          18       18
Sliver down a foreign column of super-tiles        30       18
Diagonal sliver through foreign super-tiles        22       18
Acute vertex, along the foreign row                18       18
Acute vertex, down the foreign column              30       18
Acute vertex, along the foreign diagonal           23       18
Search result, seed 5                              29       20
Search result, seed 6                              25       20
Search result, seed 1                              24       20
Search result, seed 4                              23       17
Primitives without search cost (153)               15       15
================================================== ======== ========

The run still failed:

::

   latency: 153 primitives without search cost, all at 15 cycles
   FIGURE first_entry_cycles 21
   ERROR at 29222.050 ns (cycle 32147): 36 primitives over 16 cycles to their
   first entry, worst 21

The cases at 18 cycles take three cycles more than a direct primitive. For a
sliver along a row or down a column these are the three level-0 children that
it crosses ahead of the one that holds its entry. Each is accepted in vain and
takes a cycle of the level-1 select. The row-gap cases take three more,
because a tile row spans the whole cell, so the row that the sliver reaches at
its base accepts the three children to the left of the last one.

The bound follows the reasoning of the specification, section 4.3. A child is
now accepted in vain only where the widened primitive meets an owned super-tile
of it in a gap or at a corner, and also meets a tile row and a tile column of
the cell. A thin part that follows a gap meets the tile rows (or tile columns)
of its own super-tile row only where it leaves the gap, which a straight part
does in at most two cells, with at most four children each. That gives
N1 <= 8 and a bound of 15 + 7 + 8 + 6 = 36 cycles. It is reasoning, not a
formal proof, and it still exceeds the limit of 16 cycles because the level-0
term is untouched.

Synthesis missed the clock:

::

   [FLOW-040] 69125 cells, 9719 of them registers, area 26454.1; the clock of
   909 ps is missed by 180 ps

The worst ideal-clock path is still the level-2 corner (-425 ps, from
u_walker.fifo1_read[1] to u_walker.level2_far[101]), whose logic is unchanged
and was -359 ps before. The new level-1 test follows it, at -360 ps from
u_walker.level1_slot through the 80 tests to u_walker.fifo1_count[2].

A variant without the 32 tile-column tests was synthesized and run as well. It
gave the same latency on every case, because no case of the file follows a gap
between tile columns. Without those tests a sliver in a column gap keeps
N1 <= 16, so the bound of the variant stays at 44 cycles. Its latest path is
the level-1 test itself, through the push into the level-1 queue:

::

   [FLOW-040] 62901 cells, 9311 of them registers, area 25641.6; the clock of
   909 ps is missed by 45 ps
   [FLOW-046] the latest path runs from u_walker.level1_slot to
   u_walker.fifo1_count[2]

The figures of the three versions are listed below.

============ ========= ========== =============== ========= ==============
Attempt      Cells     Registers  Synthesis slack  Worst     Tiles a cycle
============ ========= ========== =============== ========= ==============
Before       55,118    8,903      +3 ps            30        7.4637
Attempt 4    69,125    9,719      -180 ps          21        7.4637
No columns   62,901    9,311      -45 ps           21        7.4637
============ ========= ========== =============== ========= ==============

The other ten runs of the testbench passed on both versions (workload, table,
backpressure, ahb, cases, resets, endmarker, discard, random at seeds 1 and
2). The 14,007 added cells are 25% of the block, neither version met the
clock, and the attempt was not kept. The thin primitives of the scratch run of
the third attempt (the sliver in a tile-column gap and the seeded search) were
not run.
