=================================================
Run: latency, two level-1 children a select cycle
=================================================

Sources of the fifth attempt, started from the
committed walker of the third. Synthesis at 909 ps with the block's
constraints, and every run of the testbench in a direct Verilator build of the
design and bench files. Placement was not run.

The fourth attempt made the level-1 test reject more children. This one leaves
every test as it was and lets the level-2 select take the two lowest pending
children of the head cell in one cycle, so that a child accepted in vain costs
half a cycle. The second pick is the lowest bit of the head mask with its
lowest bit cleared. Both corners are resolved in the select cycle, the level-2
test runs on four super-tiles, and an entry of the cell queue holds the groups,
corners, depth and position of both children. The quad select picks from the
16 groups of the head entry, first child first.

The latency run measured the cases below at every tiler ID. Each figure is the
worst over the tiler IDs, in cycles from capture to first entry. The figures
before are those of the sign-off bench on the committed walker.

================================================== ======== ========
Case of the latency run                            Before   After
================================================== ======== ========
Sliver in a tile-row gap, base in the last column  30       22
Sliver in the gap between the quad rows            30       22
Sliver wholly inside a gap, primitive behind it    30       22
Sliver along a foreign row of super-tiles          18       18
Sliver down a foreign column of super-tiles        30       22
Diagonal sliver through foreign super-tiles        22       18
Acute vertex, along the foreign row                18       18
Acute vertex, down the foreign column              30       22
Acute vertex, along the foreign diagonal           23       19
Search result, seed 5                              29       22
Search result, seed 6                              25       20
Search result, seed 1                              24       19
Search result, seed 4                              23       19
Primitives without search cost (153)               15       15
================================================== ======== ========

The run still failed:

::

   latency: 153 primitives without search cost, all at 15 cycles
   FIGURE first_entry_cycles 22
   ERROR at 29302.050 ns (cycle 32235): 36 primitives over 16 cycles to their
   first entry, worst 22

A sliver along a row gap meets four children in each of the four level-1
cells that it crosses, so the select now takes two cycles a cell, eight in all,
against sixteen before. The workload gained a little, to 7.5327 tiles a cycle
(5,084 cycles against 5,131), most likely because two children that both hold
groups also leave level 2 in one cycle.

The bound follows the reasoning of the specification, section 4.3. The counts
N1 <= 16 and N0 <= 7 are unchanged, but the select pairs children only within
one level-1 cell, so a cell with an odd count wastes half a cycle. The 16
children of N1 lie in at most 7 cells (a straight part crosses at most
4 + 4 - 1 cells of level 0), which costs at most (16 + 7) / 2, that is 11
cycles. The bound is 15 + 7 + 11 + 6 = 39 cycles. It is reasoning, not a
formal proof, and it exceeds the limit of 16 cycles.

Synthesis missed the clock:

::

   [FLOW-040] 62268 cells, 9521 of them registers, area 25637.7; the clock of
   909 ps is missed by 76 ps
   [FLOW-044] the clock is missed by 8.3%

The worst ideal-clock path is the corner of the second child, -470 ps from
u_walker.fifo1_read[1] to u_walker.level2_far[135], against -359 ps for the
single corner before. The second pick starts from the head mask with its lowest
bit cleared, so its steps arrive later than those of the first. The figures
before and after are listed below.

============ ========= ========== =============== ========= ==============
Attempt      Cells     Registers  Synthesis slack  Worst     Tiles a cycle
============ ========= ========== =============== ========= ==============
Before       55,118    8,903      +3 ps            30        7.4637
Attempt 5    62,268    9,521      -76 ps           22        7.5327
============ ========= ========== =============== ========= ==============

The other ten runs of the testbench passed (workload, table, backpressure,
ahb, cases, resets, endmarker, discard, random at seeds 1 and 2). The attempt
adds 7,150 cells and misses the clock, and was not kept. No second pick
computed in parallel with the first, and no pick registered a cycle ahead, was
tried. The thin primitives of the scratch run of the third attempt were not
run.
