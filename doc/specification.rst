=====================================
Wakatipu-TLR Block Specification
=====================================

1. Design
=========

Wakatipu-TLR is one of the four binning tilers of the GPU. It takes primitive
records from the setup unit, walks the 128 x 128-pixel super-tiles that it owns
inside each primitive's bounding box, classifies their 32 x 32-pixel tiles
against the three edge equations, culls tiles against a table of conservative
depth bounds, and sends each surviving group of tiles to the parameter-buffer
writer as one bin-list entry.

The block is one flat level, ``wakatipu_tlr``, closed in ASAP7 at 1.1 GHz at
the SS corner (0.63 V, 100 C). Revision A is the base design. Revision B is a
functional ECO on revision A's routed database (section 14), and revision C a
second one on revision B's (section 15).

The ports and registers are given in the interface description. This document
gives the behaviour behind them and the derivation of the main sizes.

1.1 Parameters
--------------

The parameters below are fixed at synthesis. Only ``LANES`` may change, and it
is set once from the trial synthesis (section 10).

========== ======= =========================================================
Name       Value   Meaning
========== ======= =========================================================
LANES      8       Tiles classified per cycle (2, 4 or 8)
CREDITS    128     Credits returned after reset, equal to the queue depth
========== ======= =========================================================

A *group* is the set of tiles tested together and reported in one entry. It is
one quad (2 x 2 tiles) when LANES is 2 or 4, and two horizontally adjacent
quads of one super-tile when LANES is 8. At LANES = 2 a group takes two cycles
in the tile tester.

1.2 Pipeline
------------

The data flow is a single pipeline in the core clock domain.

================== ==========================================================
Unit               Function
================== ==========================================================
tlr_prim_in        Captures the record at the west pins and returns credits
tlr_prim_queue     Holds 128 records in four 64 x 256 macros
tlr_walker         Unpacks and clips the record and descends the box
tlr_coarse_test    Accepts or rejects rectangles of super-tiles and quads
tlr_tile_test      Classifies the tiles of a group in LANES lanes
tlr_depth_range    Gives each tile's conservative depth range
tlr_depth_table    Reads, merges, compares and writes back the bounds
tlr_bin_out        Builds entries and holds them in a skid buffer
tlr_ahb_slave      AHB-Lite slave, request side of the register handshake
tlr_regs           Registers and counters in the core clock domain
================== ==========================================================

2. Coordinates and ownership
============================

2.1 Units
---------

Pixel coordinates run from the top-left corner of the render target, x to the
right and y down. The units of the tiler are listed below.

============= ============== ===================== =====================
Unit          Size (pixels)  Index range at 8192   Index range at 4096
============= ============== ===================== =====================
Tile          32 x 32        tx 0 to 255           ty 0 to 127
Quad          64 x 64        qx 0 to 127           qy 0 to 63
Super-tile    128 x 128      gx 0 to 63            gy 0 to 31
============= ============== ===================== =====================

A quad holds tiles 0 to 3, numbered ``2*(ty mod 2) + (tx mod 2)``. A super-tile
holds quads 0 to 3, numbered ``q = 2*(qy mod 2) + (qx mod 2)``.

2.2 Ownership
-------------

The tiler with tiler ID ``t`` owns the super-tiles with ``gx mod 2 = t[0]`` and
``gy mod 2 = t[1]``. Its local super-tile indices are ``x = gx >> 1`` (0 to 31)
and ``y = gy >> 1`` (0 to 15). At 8192 x 4096 that is 512 super-tiles, 8,192
tiles and 2,048 quads, which is the capacity of the depth-bound table.

2.3 Clipping
------------

The target width and height in pixels come from the TARGET register. The
target in tiles is ``WT = ceil(width / 32)`` by ``HT = ceil(height / 32)``. The
clipped box of a primitive is ``[x0, min(x1, WT-1)] x [y0, min(y1, HT-1)]`` in
tiles. A primitive whose clipped box is empty (x0 greater than the clipped x1,
or y0 greater than the clipped y1) produces no entries. Tiles outside the
clipped box are classified as outside.

3. Primitive record
===================

3.1 Fields
----------

A record is 364 bits, least significant field first. The setup unit snaps the
vertices to a grid of a quarter pixel and clips each primitive to the target,
so every vertex lies within [0, 8192] x [0, 4096] pixels.

========= =========== ======== ==============================================
Bits      Field       Format   Meaning
========= =========== ======== ==============================================
15:0      e0_a        s16      Edge 0, coefficient of X
32:16     e0_b        s17      Edge 0, coefficient of Y
63:33     e0_c        s31      Edge 0, constant
79:64     e1_a        s16      Edge 1, coefficient of X
96:80     e1_b        s17      Edge 1, coefficient of Y
127:97    e1_c        s31      Edge 1, constant
158:128   e2_c        s31      Edge 2, constant
192:159   z0          s34.8    Depth at the centre of the box origin pixel
227:193   dzdx        s35.12   Depth step per pixel in x
262:228   dzdy        s35.12   Depth step per pixel in y
263       plane_off   flag     1: the plane is not given, use the vertex range
287:264   zv_min      u24      Least vertex depth
311:288   zv_max      u24      Greatest vertex depth
319:312   x0          u8       Box, first tile column
327:320   x1          u8       Box, last tile column (inclusive)
334:328   y0          u7       Box, first tile row
341:335   y1          u7       Box, last tile row (inclusive)
355:342   prim_id     u14      Primitive ID
362:356   tag         u7       Draw tag, carried to the entry
363       discard     flag     The draw's shader discards pixels
========= =========== ======== ==============================================

The format ``sN.F`` is an N-bit two's complement number with F fractional
bits. Depths are 24-bit unsigned normalised values, so 0xFFFFFF is the far
plane.

3.2 Edge equations
------------------

For a sample at (X, Y) in quarter pixels, edge i has the value
``E_i = a_i*X + b_i*Y + c_i``. For the edge from vertex j to vertex k, with
vertices in quarter pixels, ``a = yj - yk``, ``b = xk - xj`` and
``c = xj*yk - xk*yj`` (in sixteenths of a square pixel). The third edge's
coefficients are not sent: ``e2_a = -(e0_a + e1_a)`` and
``e2_b = -(e0_b + e1_b)``, because each sums to zero over a triangle's edges.

A sample is inside the primitive when all three values are zero or positive.
The setup unit applies its fill rule by subtracting 1 from the c of each edge
that is not a top or left edge.

The ranges follow from the vertex limits: ``|a|`` is at most 16,384, ``|b|`` at
most 32,768 (so b needs 17 bits, as at a full-width edge), and ``|c|`` at most
2^29. The tiler evaluates edges in 34-bit two's complement, which cannot
overflow at any sample of a target up to 8192 x 4096 (the largest value is
below 2.5 x 2^30).

The sample of pixel (px, py) is at its centre, ``X = 4*px + 2`` and
``Y = 4*py + 2``.

3.3 Depth plane
---------------

The depth of the sample of pixel (px, py) is

``z(px, py) = z0 + (px - 32*x0)*dzdx + (py - 32*y0)*dzdy``

so z0 is the plane's value at the centre of the first pixel of the box. The
tiler evaluates the plane with 12 fractional bits in 48-bit two's complement,
which cannot overflow within the box.

The setup unit rounds z0, dzdx and dzdy to the nearest value of their formats.
The error of the evaluated plane is then at most ``2^-9 + (8192 + 4096)*2^-13``,
which is less than 1.51 depth units anywhere on the target. The tiler widens
every plane bound by a margin of 2 units (section 5.2).

Where the plane cannot be expressed (a z0 outside plus or minus 2^25 at the box
origin, or a gradient outside plus or minus 2^22 per pixel), the setup unit sets
``plane_off``, and every tile of the primitive takes the vertex range.

4. Walker and coarse test
=========================

4.1 Record handling
-------------------

The walker takes one record at a time from the queue. Two unpack stages clip
the box (section 2.3), compute the edge and depth values at the first sample of
the owned grid in carry-save form, and compute the per-level steps, the corner
offsets and the offset from the greatest to the least corner of a tile. The
results go into one of two context slots, so that the walker can start the next
primitive while the groups of the previous one are still being tested. A group
carries the number of its slot.

A new primitive starts its descent in the cycle after the previous primitive's
last level-0 child has passed to level 1, provided that a context slot is free.
A stream of primitives of one or two quads each therefore runs at about one
primitive in five or six cycles.

4.2 Descent
-----------

The walker descends the grid of local super-tiles (32 x 16) in three levels.
Each level is a select cycle, which takes the next pending cell, and a test
cycle, which tests all children of that cell. Small queues between the levels
let the level-1 and level-2 tests each take a new cell in every cycle.

The levels are listed below.

====== =============== ================== ===================================
Level  Cell            Children           Child
====== =============== ================== ===================================
0      32 x 16         4 x 4              8 x 4 local super-tiles
1      8 x 4           4 x 4              2 x 1 local super-tiles
2      2 x 1           2 x 4              One quad of each super-tile
====== =============== ================== ===================================

Every test in the descent is made on a rectangle of tiles. The rectangle is
rejected when it lies wholly outside the clipped box, or when one edge's
greatest value over the tile sample rectangles of section 5.1 is negative at
every tile of the rectangle. That greatest value is taken at the corner tile
chosen by the signs of a and b, so a rectangle needs one sum per edge.

At levels 0 and 1 a child is tested as one rectangle. The rectangle of a child
of w x h local super-tiles at local (x, y) runs from global super-tile
``2x + t[0]`` to ``2(x + w - 1) + t[0]``, and likewise in y, so it includes the
foreign super-tiles between the owned ones.

At level 2 each super-tile of the cell is tested as eight narrow rectangles:
its four tile rows, each four tiles wide, and its four tile columns in each
half, each two tiles tall. A quad is accepted when one of its two tile rows and
one of its two half-columns are accepted. A row holds one tile in y and a
half-column one tile in x, so the test is exact in each of those directions.
A primitive that passes between the sample rectangles of two tile rows or two
tile columns is therefore rejected at level 2. The half-column that accepts a
quad lies inside it, so level 2 never accepts a quad that a test of the whole
quad would reject, and it never rejects a quad that holds a tile that is not
outside.

Accepted children are visited depth first, each level in row-major order
(children of lower y first, then lower x). Accepted quads leave level 2 in the
order of their super-tile (left first) and their quad number. At LANES = 8 a
group is the pair of quads q and q + 1 (q even) of one super-tile, sent when
either is accepted. The order of the groups of a primitive carries no meaning
beyond that, and the entries of one primitive may be taken by the writer in any
order.

4.3 Search cost
---------------

On an idle tiler the first quad of a primitive leaves level 2 five cycles after
the level-0 test, which follows the two unpack stages. The front end, from the
capture edge to the group at the table's input, takes 10 cycles at LANES 4 and
8 and 11 cycles at LANES 2 for both halves of the full-screen pair at
8192 x 4096. With the table and entry stages this gives the direct latency
D = 15 cycles at LANES 8 and 16 cycles at LANES 2 (section 10.1).

The tiler is idle when the queue, the walker, the tile tester, the table
pipeline, the skid buffer and the output register are empty. For a primitive captured on an idle
tiler, with ``bin_ready`` high until its last entry, every cycle of the
descent follows from the rules below, and its first and last entries leave at
exact cycles. Cycle 0 is the level-0 test. A primitive captured behind it
changes none of these cycles, because every queue and stage keeps the order
of arrival.

The rules at LANES 4 and 8 are listed below; the exact cycles are given for
those two lane counts only.

============== ==============================================================
Step           Rule
============== ==============================================================
Level-1 select From cycle 1, takes the next child accepted at level 0 in
               every cycle in which the level-1 queue and the level-1 test
               together hold fewer than four cells, counted at the start of
               the cycle.
Level-1 test   In the cycle after the select. A cell with an accepted child
               joins the tail of the level-1 queue at the end of that cycle.
Level-2 select Takes the next accepted child of the head of the level-1
               queue in every cycle in which the cell queue and the level-2
               test together hold fewer than two cells, counted at the start
               of the cycle. The head leaves the queue with its last child.
Level-2 test   In the cycle after the select. A cell with an accepted group
               joins the tail of the cell queue at the end of that cycle.
Group select   Takes the next group of the head of the cell queue in every
               cycle in which the group register is empty or passes its group
               on. The head leaves the queue with its last group.
Tile tester    The group register, the tile stage and the table's input pass
               their groups on in every cycle in which T1 is not held. While
               T1 is held, the table's input keeps its group, and each of the
               other two passes its group on only if the stage after it is
               empty or passes its own group on in that cycle.
T1             A group enters T1 from the table's input in the next cycle,
               and stays in T1 for one more cycle whenever the group in T3
               writes its bank in that cycle (section 6.3). At LANES 8 bank
               bits 2 and 1 decide, since both quads share them.
Entry          A group with a survivor sends its entry D + t - 11 cycles
               after the capture, where t is the cycle in which it enters T3.
============== ==============================================================

The first group of a direct primitive is selected in cycle 5 and enters T3
in cycle 11, which gives the direct latency D. Every item that the tests of
section 4.2 accept takes its place in these rules, whether or not it leads to
an entry, and the groups that make no entry still pass through the table and
can hold T1 for the groups behind them.

A cell or group is accepted in vain when it holds no tile that the tile test
of section 5.1 keeps. Each of the three selects (level 1, level 2 and the
group select) takes one item a cycle in the order of section 4.2, so each item
accepted in vain ahead of the first entry delays that entry by at most one
cycle. With N0, N1 and N2 such items at levels 0, 1 and 2, the first entry
leaves after at most D + N0 + N1 + N2 cycles.

A tile is kept when its centre lies in the primitive with every edge moved
outward by half the sample rectangle (62 samples times ``|a| + |b|``). This
widened primitive is at least 31 pixels across in every direction, and tile
centres are 32 pixels apart. Where the box is the tile box of the vertices,
the per-edge test and the box test together are exact for a rectangle of tile
centres, because the only other separating directions are x and y. An item is
then accepted in vain only where the widened primitive meets its rectangle
between tile centres, that is:

1. inside a foreign super-tile that the rectangle spans,
2. in the 1-pixel gap between two rows or two columns of tile sample
   rectangles, which a primitive can follow only where it is less than one
   pixel wide and within 1/L of the axis over a length L, or
3. within a tile pitch of a corner of the widened primitive.

The counts follow from these cases.

============ ================================================================
Count        Reasoning
============ ================================================================
N2 <= 6      Rows and half-columns are exact in y and x, so only case 3
             remains. A corner can make at most two groups vain.
N1 <= 16     A thin part that follows a gap stays inside one owned row of
             super-tiles, which holds 16 children of level 1. One that
             crosses owned rows does so inside a foreign column or along the
             45-degree diagonal through super-tile corners, and meets at most
             one child in each of the 16 owned rows.
N0 <= 7      A thin straight part crosses at most 4 + 4 - 1 children of the
             4 x 4 grid of level 0.
============ ================================================================

For a primitive whose box is the tile box of its vertices, the first entry
therefore leaves at most 15 + 7 + 16 + 6 = 44 cycles after the capture at
LANES 8. This bound comes from the reasoning above and has not been proved
formally.

A box wider than the vertices' tile box is legal, but the box test then no
longer stands in for the x and y directions. A row or half-column beyond an
acute vertex, on the line on which the two long edges cross, passes every edge
test, so N2 is no longer bounded by the corner cases. A 45-degree sliver at
tiler 3 in a full-screen box took 45 cycles, with 20 groups accepted in vain
(``tests/cases/latency.txt``), against 15 with its own tile box. No bound below
the number of groups in the box is stated for such primitives. It exceeds the limit of 16 cycles, because a level-1 child
that the widened primitive meets only in a gap or in a foreign column still
costs a cycle of the level-2 select. Removing that cost needs a row test per
tile row at level 1, which is 64 more rectangles.

A primitive that yields no entry still visits its accepted items. The next
primitive waits behind them in the level-1 queue and the level-2 select, so it
is delayed by at most N0 + N1 + N2 <= 29 cycles, with the counts taken over
every item of the primitive that yields nothing and a box that is its vertices'
tile box. A direct primitive behind it then takes at most 44 cycles, and a
primitive with its own items in vain at most 15 + 29 + 29 = 73.

5. Tile test and depth range
============================

5.1 Tile classification
-----------------------

For each tile of a group and each edge, the tiler computes the edge's least and
greatest values over the tile's samples (the corners at X = 128*tx + 2 and
128*tx + 126, Y = 128*ty + 2 and 128*ty + 126, chosen by the signs of a and b).

========= =================================================================
Class     Condition
========= =================================================================
outside   The tile is outside the clipped box, or some edge's greatest
          value is negative
covered   Not outside, and every edge's least value is zero or positive
partial   Otherwise
========= =================================================================

An outside tile takes no part in the depth test.

5.2 Depth range
---------------

For each tile, the plane's least and greatest values over the tile's samples are
taken at its corner samples (pixels 32*tx and 32*tx + 31, and likewise in y),
chosen by the signs of dzdx and dzdy. Then, in 24-bit depth units:

1. ``pmin = floor(plane least) - 2`` and ``pmax = ceil(plane greatest) + 2``.
2. Each is clamped to [zv_min, zv_max]. With ``plane_off`` set, pmin is zv_min
   and pmax is zv_max.
3. The 16-bit bounds are ``tzmin = pmin >> 8`` and
   ``tzmax = min((pmax + 255) >> 8, 0xFFFF)``.

Rounding is outward, and tzmax saturates, so depths within 256 of full scale
never wrap to zero.

5.3 Discard draws in revision A
-------------------------------

A primitive with ``discard`` set is passed untested. Its tiles get the range
tzmin = tzmax = 0, and those that are not outside are classified partial,
never covered. None of its tiles is dropped by the depth test, each lowers zmin to
zero, and none tightens zmax.

5.4 Discard draws in revision B
-------------------------------

In revision B a primitive with ``discard`` set is tested like any other. Its
tiles get the depth range of section 5.2 and the classes of section 5.1, so a
covered tile is reported covered. The depth test of section 6.2 drops its
occluded tiles, and each survivor lowers zmin. Only the zmax tightening is
suppressed: a covered survivor of a discard primitive leaves zmax as it was,
because the shader may leave any of its pixels unwritten.

The discard flag travels with the group to the table (section 14.2), so the
primitive takes the same path and timing as any other, and two primitives on
one quad in adjacent cycles are compared in arrival order, as in section 6.3.

6. Depth-bound table
====================

6.1 Organisation
----------------

The table holds a 16-bit zmin and zmax for each tile. A word holds one quad,
and the table is eight banks of 256 words (fakeram_256x128).

====================== ===================================================
Bits                   Content
====================== ===================================================
32*i + 15 : 32*i       zmin of tile i of the quad (i = 0 to 3)
32*i + 31 : 32*i + 16  zmax of tile i of the quad
====================== ===================================================

For local super-tile (x, y) and quad q, the bank is ``{x[0] xor y[0], q}`` and
the word is ``{x[4:1], y[3:0]}``. The four quads of a super-tile fall in four
different banks, and so do the quads of its neighbours in x and in y.

6.2 Depth test and update
-------------------------

The depth test is less-than. For each tile of a group that is not outside,
with stored bounds (zmin, zmax):

======================= ===================================================
Condition               Result
======================= ===================================================
tzmin > zmax            Occluded: the tile is dropped, the bounds stay
otherwise, partial      Survivor: zmin becomes min(zmin, tzmin)
otherwise, covered      Survivor: zmin becomes min(zmin, tzmin), zmax
                        becomes min(zmax, tzmax)
======================= ===================================================

A group with at least one survivor produces an entry. The entry carries the
survivor and covered masks (a covered bit is set only for a survivor) and the
group's least zmin and greatest zmax over all its tiles after the update.

6.3 Pipeline
------------

At LANES = 4 a group is read, compared and written back in three cycles.

======= ==================================================================
Cycle   Action
======= ==================================================================
T1      The group's bank and word are registered and drive the bank's
        ``ce_in`` and ``addr_in``, unless the quad is in flight
T2      ``rd_out`` of the bank, or the forwarded update, is compared and
        the new bounds are registered
T3      The new bounds are written back, and the result goes to the
        entry builder
======= ==================================================================

A quad is in flight when it is in T2 or T3 as the group enters T1. Its read
is then not issued, and T2 takes the newer of two update registers: the one in
T3, which is written in this cycle, and the last-written register, which holds
the update written in the cycle before. The last-written register is loaded
from T3 in every cycle in which T3 holds a group, whatever the bounds, and T3
writes every group back, changed or not. A quad touched by back-to-back
primitives is therefore compared against its new bounds in the following cycle,
with no stall.

A read that meets a write on its bank is not issued. It is issued in the first
cycle in which its bank is not written, which is one or two cycles later,
because the groups in T2 and T3 can both write that bank.

A bank's ``ce_in`` is high only for these reads and writes and for the clear
(section 6.4). A quad is read in the cycle in which its group leaves T1, unless
it is in flight, and written back two cycles later. In any other cycle the bank
is not enabled, and a bank that no group addresses makes no access.

A group enters T1 only when the skid buffer can take every group then in T1 to
T3, so T2 and T3 never stall and ``bin_ready`` holds the table at T1 alone.

At LANES = 8 the two quads of a group are handled by two copies of this
pipeline, which share the stage control and the eight banks. Copy 0 takes the
quad in the even quad column of the pair and copy 1 the quad in the odd
column. Bit 0 of the bank number is that column, so each copy reads and writes
only the four banks whose bit 0 equals its number, and a read of one copy
never meets a write of the other. Each copy makes its own in-flight test
against the quads of the same copy in T2 and T3, and forwards only from its own
half of the T3 and last-written registers.

The two quads of a group have the same word and the same bank bits 2 and 1, so
both copies always make the same in-flight and bank-conflict decisions. A group
on the pair of the group before it is therefore compared in the following
cycle, as at LANES = 4. A bank conflict in either copy holds the whole group in
T1, and a held group repeats its in-flight test in every cycle that it waits.
With this address map a held group never has a quad in flight, so the repeated
test is not needed, but it keeps the forwarding correct for any pairing of
quads. The two quads of a group are written back in the same cycle.

6.4 Clear
---------

The table's contents are not defined after power-up, and a core reset leaves
them as they are. Software must clear the table before the first primitive.

A write of 1 to the CLEAR bit of the COMMAND register requests a clear. The
walker finishes the primitive that it is descending, starts the descent of no
new one, and waits until the tile tester and the table are empty. It can still
take up to three records from the queue into its unpack stage and context
slots, which PRIM_COUNT counts and whose credits are returned, and descends
them after the clear. The table then writes the clear
value to the zmin and zmax of every tile, all eight banks at once, in 256
cycles. Word n of every bank is written in the n-th cycle, with the value that
CLEAR_VALUE holds in that cycle, and no bank is read. The request is
cleared in the cycle after the last word is written, which is the end cycle
of the clear, and CLEAR_BUSY reads 0 from the cycle after that. The walker
resumes when the table has finished and the request has been cleared. Which
primitives come before the clear is decided by the register crossing and is
not defined, so software waits for STATUS to show the tiler idle before it
requests a clear.

6.5 Clear written during a clear
--------------------------------

A CLEAR takes effect in the core cycle in which the core performs the write
(interface description, section 4.3). Which cycle that is, relative to the
clear, is decided by the crossing and can vary by one cycle from one transfer
to the next. The table
below gives the outcome for each cycle, counted from the end cycle E of a
clear that is requested or running.

=================== ================================ ================================
Cycle of the write  Revisions A and B                Revision C
=================== ================================ ================================
First request to    Merged with the clear. Words     Merged with the clear. Words
E - 1               written after a new CLEAR_VALUE  written after a new CLEAR_VALUE
                    take the new value               take the new value
E                   The request stays set. The       Merged with the clear
                    walker stays in its clear state
                    and takes no primitive, and
                    CLEAR_BUSY stays 1 and IDLE 0,
                    until a core reset
E + 1 or later      A new clear, which writes every  A new clear, which writes every
                    word with the value that         word with the value that
                    CLEAR_VALUE then holds           CLEAR_VALUE then holds
=================== ================================ ================================

A CLEAR performed while CLEAR_BUSY is 1 is therefore merged with the clear
that is requested or running, and one performed while CLEAR_BUSY is 0 starts a
new clear, in revision C at every cycle. Revisions A and B hang on a CLEAR
performed in the end cycle (section 15.1). A write of CLEAR_VALUE
alone never starts a clear.

A core reset in any cycle of a clear, the cycle in which a second clear
starts included, stops it. The request, the walker's clear state and
CLEAR_BUSY return to 0, the words already written keep their value, and the
others keep theirs from before the clear. Software then clears the table
again. A core reset also ends the hang of revisions A and B. ``hresetn``
does not reach the register unit, the walker or the table, so a clear goes on
through a fabric reset, and a CLEAR write in flight when ``hresetn`` is
asserted is performed once or not at all (interface description, section 5).

6.6 Testbench run of the clear
------------------------------

The testbench run ``+test=clear_end`` checks sections 6.4 and 6.5 against the
revision C column on every revision, so it passes on revision C and fails on
revisions A and B. Each point starts on an idle tiler. A pacing primitive is
sent, the first CLEAR is written while the walker descends it, and the new
CLEAR_VALUE is written while the clear runs. The second CLEAR is then written
on a fabric clock edge chosen against E, the end cycle of the first clear,
which the testbench takes from the access log of the depth banks.

The testbench places each register access in core cycles from its address
phase (interface description, section 4.3). A read raises its request at the
end of its address phase and a write one fabric cycle later, and the core
performs the access in the cycle after the second synchronizer flop has taken
the request. A request that rises within 100 ps of a core clock edge may be
taken at that edge or at the next, and the testbench then accepts the outcomes
of both cycles and no other.

Four fabric periods last 1 ps longer than eleven core periods, so the phase of
the fabric clock moves through the whole core period every 9.1 us. The first
clear waits for the pacing primitive, whose capture is moved over eleven
consecutive core cycles, so E takes every position against the fabric clock.
The sweep runs until every cycle from E - 2 to E + 2 has been hit in two
quarters of the core period, and one CLEAR could be placed only in E or
E + 1. The run has five kinds of point, listed below.

=============== ============================== =======================================
Point           Stimulus                       Checked
=============== ============================== =======================================
Sweep           Second CLEAR performed in      Merged up to E and a new clear from
                E - 2 to E + 2, at least 20    E + 1. The first clear takes the new
                points                         value from the word that the
                                               CLEAR_VALUE write allows, and a new
                                               clear writes all 256 words with it,
                                               after the CLEAR. CLEAR_BUSY and IDLE
                                               at each STATUS read
Queued          One primitive sent before the  Merged. Each primitive is taken after
                first clear starts and three   the clear, a survivor's first entry
                while it runs, second CLEAR    comes after E, and one is occluded by
                in E - 2 to E                  the cleared value
STATUS          A STATUS read in place of the  CLEAR_BUSY 1 and IDLE 0 up to E,
                second CLEAR, performed in     IDLE alone from E + 1, and no clear
                E - 2 to E + 2, until E - 1,   follows
                E and E + 1 have each been
                read
Core reset      10 ns, asserted in the cycle   No word is written after the first core
                in which the new clear writes  clock edge that follows the assertion.
                word 0, from two cycles        STATUS shows the tiler idle, no clear
                before it to three after it,   follows, and the table is cleared again
                and once 120 cycles later
hresetn         3 fabric cycles, asserted      Each clear writes all 256 words, the
                from the second CLEAR's        CLEAR is performed once or not at all,
                address phase to two cycles    and the first read after the reset
                after the new clear starts     completes with OKAY
=============== ============================== =======================================

After every point but a STATUS point, a flat full-screen pair at a depth
between the two clear values probes each word of every bank, and the entries and CULL_COUNT are
compared with the reference model. Every wait ends within 2,000 core cycles
(8,000 for the probe) with an error that names the point by the cycle of the
second CLEAR relative to E and by its issue time, so a hang fails at once.

7. Bin-list stream
==================

7.1 Entry
---------

An entry is 128 bits. The masks hold one bit a tile, tile i of the first quad
in bit i and tile i of the second quad (LANES = 8 only) in bit 4 + i.

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
6:0       qx           Global quad column of the group's first quad
12:7      qy           Global quad row
26:13     prim_id      Primitive ID
33:27     tag          Draw tag bits 6 to 0
41:34     survivors    Survivor mask
49:42     covered      Covered mask (survivors only)
50        first        First entry of its primitive
51        end          End marker
67:52     zmin         Least zmin of the group after the update
83:68     zmax         Greatest zmax of the group after the update
85:84     tiler_id     Tiler ID from the TILER register
127:86    reserved     Driven to zero
========= ============ =====================================================

The reserved bits are constant outputs. They keep the entry at the width of the
writer's port.

7.2 First entry and end marker
------------------------------

The first entry sent for each primitive has ``first`` set. The writer closes a
primitive when the next primitive's first entry arrives.

When the tiler runs out of work while a primitive is open (an entry has been
sent for it and neither a first entry nor an end marker since), it sends one
end marker. Out of work means that the queue, the walker, the tile tester, the
table, the skid buffer and the output register are all empty, and that no
clear is running. A clear
that starts while back-pressure holds the primitive's last entries in the skid
buffer therefore delays the marker to its end, up to 258 cycles. The marker has ``end`` set, ``first``
and both masks clear, the ID and tag of the open primitive, and zero in qx, qy,
zmin and zmax. STATUS shows the tiler idle only once no marker is owed.

7.3 Handshake
-------------

An entry is transferred in each cycle in which ``bin_valid`` and ``bin_ready``
are both high. ``bin_valid`` stays high and ``bin_data`` stays constant until
the transfer. Entries keep the order in which groups leave the table.

7.4 Skid buffer
---------------

The entry on ``bin_data`` is held in an output register. Behind it a skid
buffer of four slots holds the entries that the output register cannot take.
The output register is free in a cycle in which it is empty or its entry is
transferred. A group that leaves T3 with a survivor goes to the output register
when the register is free and the slots are empty. Otherwise it is loaded into
the next slot in turn (0, 1, 2, 3, 0 and so on). Whenever the output register
is free and a slot holds an entry, the oldest slot's entry moves to the output
register.

Each slot is clocked through its own clock gate. The gate is enabled only in a
cycle in which its slot loads an entry and while the synchronized core reset
is asserted (section 9.2). Every rising edge of a slot clock therefore comes
with a rising edge of ``core_clk``.

8. Primitive input and queue
============================

8.1 Credits
-------------

The setup unit sends a record only against a credit. ``prim_credit`` returns
one credit for each cycle in which it is high. After the core reset ends, the
tiler returns nothing for four cycles, then CREDITS credits on consecutive
cycles, and after that one credit each time the walker takes a record from the
queue. No credit is returned while the core is in reset.

A record arrives in a cycle with ``prim_valid`` high, and is captured at the
west pins in that cycle's closing edge. A record sent without a credit is
outside the protocol and its handling is not defined.

8.2 Queue
-------------

The queue holds 128 records in two banks of 64. Each bank is two 64 x 256
macros, one for record bits 181:0 and one for bits 363:182. When no record is
stored, no read is under way and the queue's output register is empty, an
arriving record passes the macros. It goes from the capture register straight
to the walker's first unpack stage, or into the output register when the
walker cannot take it. Otherwise it is written to the macros in the cycle after
its capture, and the macros return one record every two cycles. A read and a
write that meet on one bank in one cycle are resolved by the write, and the
read waits one cycle.

The records written to the macros since the core reset are numbered from 0.
Record k is written to word (k div 2) mod 64 of bank k mod 2, and the records
are read in the same order. The two macros of a bank are enabled together,
with the same word, and only for these writes and reads.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

========== ============== ============ ============ ============
Clock      func           shift        Setup unc.   Hold unc.
========== ============== ============ ============ ============
core_clk   909 ps         10 ns        27.3 ps      8 ps
hclk       2.5 ns         10 ns        75 ps        8 ps
========== ============== ============ ============ ============

core_clk and hclk are asynchronous to each other. In scan shift both run from
the tester at 100 MHz, with ``scan_en`` and ``test_mode`` at 1.

9.2 Resets
----------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. ``hresetn`` is released on an hclk edge, as AHB-Lite requires,
and the hclk logic uses it directly as a synchronous reset. Every other flop
takes a synchronous reset or none. The synchronized core reset is ORed into the
enable of every clock gate, so that gated registers see their reset.
``test_mode`` holds the core reset inactive and enables every clock gate.

The core's flops take the reset at the first core_clk edge after
``core_rst_n`` falls. An entry or credit in the cycle that ends at that edge
completes, and a record sent in it is not captured.

The two resets are independent.

=========================== ================================================
Event                       Behaviour
=========================== ================================================
core_rst_n alone            The queue, walker, pipeline, table pipeline,
                            skid buffer and registers return to reset. The
                            table contents are kept. Register accesses get an
                            ERROR response while the fabric side sees the core
                            in reset. An access in flight completes with its
                            result or with ERROR.
hresetn alone               The slave returns to idle. The core keeps tiling.
                            An access in flight is completed once or dropped,
                            never repeated.
both                        Both of the above.
=========================== ================================================

The minimum lengths follow from the synchronizer depths and from the longest
handshake that each reset must clear.

============ ================================= ==============================
Reset        Minimum low time                  Reason
============ ================================= ==============================
core_rst_n   4 hclk periods and 4 core_clk     The fabric side must see the
             periods (10 ns in func)           core in reset through its two
                                               stages before the core leaves
                                               it, so that a pending access
                                               ends in ERROR
hresetn      3 hclk periods                    The synchronizers of the
                                               acknowledge and of the core's
                                               state settle
============ ================================= ==============================

The request and acknowledge synchronizers take no reset, and the slave
raises a request only while it sees the acknowledge low, also for its first
request after its own reset. A core reset shorter than four hclk periods can
let the core serve a request that the slave has already ended with ERROR,
which is why four hclk periods is the minimum and not a margin.

After the core reset ends, the first register access may complete in the
fabric's first cycle after the core's state has crossed (two hclk edges).

9.3 Modes
---------

``func`` has ``scan_en`` and ``test_mode`` at 0. ``shift`` has both at 1 and
both clocks at 100 MHz. Sixteen scan chains are inserted after synthesis:
chains 0 to 14 hold the core_clk flops and chain 15 the hclk flops. ASAP7's scan
flop has only an inverted output, so the data is inverted at every flop of a
chain. The reset synchronizers' flops stay off the chains.

10. Latency and throughput
==========================

10.1 Latency
------------

The latency of a primitive is the number of core_clk cycles from the edge that
captures it at the west pins to the edge on which its first entry is
transferred. It is defined over every primitive that yields an entry, on an
idle tiler with a cleared table and ``bin_ready`` held high.

A primitive whose first entry is found without an item accepted in vain
(section 4.3) takes 15 cycles at LANES 8 and 16 cycles at LANES 2. Both halves of the full-screen pair
at 8192 x 4096 are such primitives. Any other primitive whose box is the tile
box of its vertices takes at most 44 cycles, by the reasoning of section 4.3.
A wider box can cost more (45 cycles measured, section 4.3). The limit of 16
cycles therefore holds for every primitive whose search is direct, but not for
every primitive, and the latency run of the testbench fails.

The first and last entries of a primitive on an idle tiler leave at the
cycles that the rules of section 4.3 give. The testbench checks both, exactly,
for every primitive that it captures on a tiler known to be idle, from a
STATUS read or from the end of the primitive before, and every run checks at
least one.

A primitive that yields no entry delays the first entry of the primitive
behind it by at most 29 cycles, so a direct primitive behind it takes at most
44 cycles, and any other at most 73 (section 4.3).

The table below gives the worst latency measured for each kind of thin
primitive at 8192 x 4096 over all four tiler IDs, in the latency run of the
testbench (``tests/cases/latency.txt``). Each case ends in an owned tile, so
that its entries lie at the far end of the descent. The seeded search is the
run ``+test=search``, which is not in the run list.

===================================================== ======
Primitive                                             Cycles
===================================================== ======
Sliver in the gap between two tile rows               30
Sliver in the gap between two quad rows               30
Sliver along a foreign row of super-tiles             18
Sliver along a foreign column of super-tiles          30
Diagonal sliver through foreign super-tiles only      22
Acute vertex in a corner cell, along a foreign row    18
Acute vertex in a corner cell, down a foreign column  30
Acute vertex in a corner cell, on a foreign diagonal  23
Slowest of a seeded search (seeds 1, 4, 5 and 6)      29
Direct primitive behind a sliver with no entry        30
45-degree sliver in a full-screen box                 45
===================================================== ======

10.2 Throughput
---------------

The tile rate is the number of tiles classified by the tile tester per cycle,
over a sustained front-to-back scene of depth complexity four with
``bin_ready`` held high. On the scene of the testbench's workload run (four
meshes over the whole 8192 x 4096 target, nearest first, each of 16 triangles
on a 4 x 2 grid of cells about 2,048 pixels square, the grid points moved by
up to 256 pixels, those on the target's edges along the edge) it is at least
0.9 tiles per lane per cycle. The rate depends on primitive size (section
4.1): smaller primitives give less.

10.3 Lane count
---------------

``LANES`` is set once, from a trial synthesis of the block at the 909 ps
period with the function-mode constraints. Of the lane counts that meet the
tile rate of section 10.2, the one whose cell count comes nearest 50,000 is
taken. The cell and register counts below are those of the synthesized
netlist, before the flops are replaced by scan flops, and the tile rates come
from the workload run of the testbench.

====== ======== =========== ================= ================
LANES  Cells    Registers   Tiles per cycle   Tiles per lane
====== ======== =========== ================= ================
2      40,950   7,781       not recorded      not recorded
4      42,061   7,905       3.94              0.99
8      50,699   8,893       7.46              0.93
====== ======== =========== ================= ================

LANES = 8 meets the limit of 0.9 tiles per lane and comes nearest 50,000
cells, so it is chosen. No tile rate is recorded for LANES = 2. It cannot
change the choice, because its cell count lies farther from 50,000 than that
of LANES = 8.

11. Protocol models
===================

Three Murphi models are checked with rumur by ``make model``. None runs in
continuous integration. Their sizes and results are listed below.

=================== ========= =========== ========== ====================
Model               States    Rules fired Time       Result
=================== ========= =========== ========== ====================
Table pipeline      146,900   4,005,100   25 s       No error found
Table pipeline pair 146,900   4,005,100   99 s       No error found
Register handshake  289,264   715,048     5 s        No error found
=================== ========= =========== ========== ====================

11.1 Table pipeline
-------------------

The table pipeline at LANES = 4 is modelled cycle by cycle with two banks of
two quads, a zmin and zmax per quad from 0 to 3, and a cleared value of 3. A
group may arrive in any cycle, on any quad, with any range and class, which
covers every order of three primitives in flight in T1, T2 and T3. The model
holds only the stalls and bypasses of section 6.3. It checks that every
compare sees the bounds that sequential processing in arrival order would give,
that groups are compared in order, that a drained table equals the sequential
result, that the pipeline always drains, and that a group on the quad of the
group before it is compared in the following cycle against the new bounds.

Depth values are tracked for the two quads of one bank. The other two quads
take part in every hazard and bank conflict but carry no data, which is sound
because the control never depends on depth values. The model leaves out LANES
2 and 8 (section 11.3), the clear, back-pressure, discard primitives and more
than one tile a quad.

The model fails without each of three rules, which are therefore part of
section 6.3: the forwarding prefers T3 over the last-written register, the
last-written register exists, and T3 writes back every group even when its
bounds are unchanged. It also showed that a read can wait two cycles for its
bank.

11.2 Register handshake
-----------------------

The crossing of section 9.2 is modelled at the level of the request and
acknowledge levels, with the held payload and read data, two-flop
synchronizers whose first flop may settle either way, the core's rule that a
request is served only after it has been seen low since reset, the slave's
ERROR when it sees the core in reset, and both resets at any point for at
least their minimum lengths. Between two hclk edges there are two or three
core_clk edges, which is the ratio of the 1.1 GHz grade (909 ps against
2,500 ps). It does not cover the 1.2 GHz grade, at whose 833 ps four core_clk
edges can fall between two hclk edges. Every transfer carries an identifier, and a double write, a
read with another transfer's data, OKAY without the access, ERROR for an access
that took effect, a served transfer that has already finished, a payload that
changes while the core may sample it, and a transfer that never completes are
errors.

At the minimum lengths of section 9.2 no error is found. A core reset of three
hclk periods or less fails, because the core can serve a request that the
slave has already ended with ERROR. An hresetn of one hclk period fails,
because the acknowledge of a dropped transfer completes the next one. The
model leaves out the AHB-Lite phases, sizes, decoding, register values and test
mode.

11.3 Table pipeline pair
------------------------

The table pipeline at LANES = 8 is modelled cycle by cycle in the same way as
in section 11.1, with the two copies of section 6.3 in one set of stages. The
table has two bank pairs of two banks with two words each, which gives four
banks and eight quads in four pairs. Copy c takes the quad in bank 2p + c of
bank pair p, at the pair's word. A group may arrive in any cycle on any pair,
with any range and class for each tracked quad, which covers every order of
three groups in flight in T1, T2 and T3. Each copy makes its own in-flight
test and forwarding choice, and looks for a bank conflict only against its own
T3 write, as the design does. The banks are one shared array in which every
read and write is counted.

The model checks the properties of section 11.1 for both copies. It also
checks that no bank takes two reads, two writes, or a read and a write in one
cycle, and that the two copies of a group make the same in-flight and conflict
decisions in every cycle.

Depth values are tracked for the two copy 0 quads of bank 0, with zmin and
zmax from 0 to 3 and a cleared value of 3. The other six quads take part in
every hazard and bank conflict but carry no data. This is sound because the
control never depends on depth values, bank pair 1 maps onto bank pair 0 by
renaming, and copy 1 takes the same decisions as copy 0 in every cycle, which
the model checks, so its data path is that of copy 0 on the neighbouring bank.
A first version tracked all four quads of bank pair 0. It had passed six
million states with its queue still growing when it was stopped after ten
minutes, and it was cut down to this size. The model leaves out LANES 2 and 4,
the clear, back-pressure, discard primitives and more than one tile a quad.

The model explores 146,900 states and fires 4,005,100 rules in 99 s, with no
error found. These are the figures of section 11.1, because in every reachable
state the copy 1 half of each stage follows from the copy 0 half.

The model was also run with one rule removed at a time. Each failing run stops
at its first error, and the results are listed below.

===================================== ==========================================
Rule removed                          First error
===================================== ==========================================
Copy c takes the quad in column c     A read and a write on one bank
Both quads of a group at one word     A group on a quad of the group before it
                                      compared two cycles later
Held group repeats its in-flight      No error found (146,900 states)
test
Same, with any pairing of quads and   Forwarding from a last-written register
without the back-to-back check        that no longer holds the quad
T3 preferred over the last-written    Stale bounds compared
register
Last-written register                 No update to forward
T3 writes every group                 The copies of one group decide
                                      differently
===================================== ==========================================

Without the column rule a copy looks only at its own T3 for the quad in flight
and for a write on its bank. In the shortest failing case a group puts the
quad at bank 1, word 0 in copy 1, and two cycles later another group puts the
same quad in copy 0. As the first group writes bank 1 from T3, copy 0 of the
second group neither finds its quad in flight nor sees a conflict, and reads
bank 1 in the same cycle.

When the copy 1 quad may come from any pair, a group on the quads at (bank 2,
word 0) and (bank 1, word 0) is followed by one on (bank 0, word 0) and
(bank 1, word 0) and then by one on (bank 2, word 1) and (bank 1, word 0). The
third group's quad in bank 1 is in flight, but its quad in bank 2 meets the
first group's write of bank 2, so the whole group waits a cycle and is compared
two cycles after the group before it. Its bounds are still correct, because the
held group repeats its in-flight test. Without that repeat, a group whose quad
in bank 1 is in T3 as it enters T1 while its quad in bank 0 waits two cycles
for bank 0 would forward from the last-written register after the quad's
update has left it.

Without write-back of every group, one quad of a group can be written and the
other not, so the two copies no longer see the same bank conflicts. With that
check taken out, the run fails as in section 11.1, because the last-written
register then misses an unchanged quad.

The free pairing of quads, with the in-flight test repeated, was also run
without the back-to-back check and the drain property, to check the bounds for
any pairing. It was stopped after 15 minutes with 13.7 million states explored,
no error found and 1.9 million states still queued, so it is not complete and
is not part of ``make model``.


12. Physical design
===================

The block is laid out as one flat level in ASAP7, and its floorplan follows the
data flow. Records enter on the west edge, and entries leave on the east edge.
The eight depth-bound banks stand in a row along the north edge, and the four
queue macros in a row along the south edge, east of a band kept for the capture
registers. The clock, reset and test pins share the middle of the north edge,
and the AHB-Lite pins take the south edge east of the queue. The standard cells
are placed by the layout tool around these fixed objects. Each figure taken
from a log names the stage of the layout run at LANES = 8 that gave it.

12.1 Outline
------------

The outline is a 4:3 rectangle, fixed at RTL freeze, and is written as fixed
figures in the floorplan script. Netlist changes after freeze therefore leave
the die, the pins and the LEF where they are. The figures were derived once,
from the first LANES = 8 netlist, for 52% utilization at the start of
placement. The cell area was taken from that netlist, with every flop counted
as the scan flop that replaces it after the floorplan (section 12.6), and the
macro area is that of eight fakeram_256x128 banks (16.72 x 84.0 um each) and
four fakeram7_64x256 queue macros (33.25 x 46.8 um each). A core margin of
2.16 um, which is eight rows, is kept on every side. Rows are 0.270 um high and
sites 0.054 um wide.

With cell area C, macro area M, starting utilization U, aspect ratio a and
core margin m, the die height h was taken as the positive root of

``(a*h - 2*m) * (h - 2*m) = (C + M) / U``

with the core rounded to whole rows and sites. The fixed outline is listed
below.

================================ ==========================
Quantity                         Value
================================ ==========================
Die                              259.578 x 194.670 um
Die area                         50,532 um2
Core                             255.258 x 190.350 um
Core origin                      2.160, 2.160 um
Rows                             705 rows of 4,727 sites
Die aspect ratio                 1.3334
================================ ==========================

The sign-off limits hold the die area between 50,000 and 50,600 um2. Each
netlist gives its own starting utilization in this outline, which the
floorplan stage prints and the targets script reports. The frozen LANES = 8
netlist gives cells of 7,812.6 um2 and macros of 17,460.2 um2, which is
52.01%. The floorplan report of the layout tool gives 50.7% for the same core,
because it counts the flops before they are replaced. The walker of the latency change
(section 4.2) gives cells of 8,256.9 um2, which is 52.93% in the same outline.

12.2 Macro placement
--------------------

All twelve macro positions are computed from the core outline by one script.
It finds the macros by instance name and stops unless it finds eight depth
banks and four queue macros. Pin placement uses the same positions for the
north pin gap and the south pin region (section 12.3). Every macro is fixed
once placed.

The depth banks stand in one row flush with the north edge of the core, as four
facing pairs in bank order. The pins of a bank are on one side, so the first
bank of each pair is mirrored (MY) and both pin edges face a 16 um channel
between the two banks. All eight banks' 128-bit read and write buses meet the
compare-and-merge logic, so these channels and the macro pin edges are where
routing congests first. Neighbouring pairs stand back to back, about four
sites (0.22 um) apart, where neither bank has pins. A 16 um gap at the middle
of the row, between the second and third pairs, is kept for the north pins.
The row is 214.624 um long and centred in the core, which leaves about 20.4 um
on each side. The script requires at least 14 um there.

The queue macros stand in one row flush with the south edge of the core. The
row starts 20 um east of the west core edge, which leaves a band along the west
pins for the capture registers of the 364-bit record. Its macros form two
facing pairs, mirrored like the bank pairs, with a 20 um channel. The first
pair holds the low half of the record (bits 181:0) of both queue banks and the
second pair the high half (bits 363:182), so each write bit reaches both of its
macros, and each read bit its bank multiplexer, at one channel. At least 14 um
must remain between the queue row and the bank row (59.3 um at LANES = 8) and
east of the queue row.

The first arrangement of the floorplan placed the two queue pairs one above the
other at mid-height, west of the centre. In the layout they form one row on the
south edge, which ends at x = 195.5 um. The centre of the row stays west of the
centre of the core (108.9 um against 129.8 um), and the AHB-Lite pins move to
the part of the south edge east of the row.

Every macro has a halo of 1 um, at which the standard-cell rows end and which
the macro power grid also uses (section 12.4). The channel of each bank pair,
over the height that its two macros share, carries a soft placement blockage,
so global placement keeps it free for the pin escapes. Timing repair may still
place buffers there. The channel of each queue pair instead limits the
placement density of global placement to 40% (QUEUE_CHANNEL_DENSITY). A queue
pair's two read buses meet the merge logic of the queue's output registers in
that channel. With a soft blockage there, global placement put the merge logic
and the output registers beyond the outer macro of the pair, and both macros'
read buses crossed that macro on M6, the one horizontal layer over it. Global
route then overflowed by a track on three gcell edges at the low pin edge of
the first queue macro (release 1.1, first build). With the density limit the
merge logic sits between the pin edges, and global route ends with no
overflow.

Two more soft blockages keep logic away from where the bank buses cross. The
16 um gap between the two middle pairs faces the backs of banks 3 and 4, so
logic placed in it can only be reached over those banks, where M6 is the one
horizontal layer. The gap is blocked over the height of the bank row and keeps
only the north pins and the clock root. Below each pair channel, a band of the
channel's width and 8 um deep (CHANNEL_MOUTH_UM) is blocked as well, because
the buses of two banks fan out to the table logic there. The band also leaves
room beside the table logic for the revision B change. At LANES = 8 the four
bands hold 1 to 3% of cell area after global route, against 46 to 50% without
them. Below each band the read buses of the pair turn west to the merge
logic, and global route still overflowed by a track on a few gcell edges
there. A strip from 16 um west of the channel to 16 um east of it
(MOUTH_STRIP_UM) and 12 um deep below the band therefore limits the placement
density of global placement to 40%. Detailed placement would treat such a
partial blockage as hard and fail on the tap cells under it, so the strips
and the density limits of the queue channels are taken out before it. The placed macros at LANES = 8 are listed below
(floorplan
macro placement stage). The banks are the instances
``u_depth_table.g_bank[i].u_depth_ram.u_fakeram`` and the queue macros
``u_prim_queue.g_bank[b].u_low.u_macro`` and
``u_prim_queue.g_bank[b].u_high.u_macro``.

============= =============== ====== ================== ==================
Macro         Master          Orient x (um)             y (um)
============= =============== ====== ================== ==================
Depth bank 0  fakeram_256x128 MY      22.518 to  39.238 108.288 to 192.288
Depth bank 1  fakeram_256x128 R0      55.242 to  71.962 108.288 to 192.288
Depth bank 2  fakeram_256x128 MY      72.198 to  88.918 108.288 to 192.288
Depth bank 3  fakeram_256x128 R0     104.922 to 121.642 108.288 to 192.288
Depth bank 4  fakeram_256x128 MY     137.862 to 154.582 108.288 to 192.288
Depth bank 5  fakeram_256x128 R0     170.586 to 187.306 108.288 to 192.288
Depth bank 6  fakeram_256x128 MY     187.542 to 204.262 108.288 to 192.288
Depth bank 7  fakeram_256x128 R0     220.266 to 236.986 108.288 to 192.288
Queue 0, low  fakeram7_64x256 MY      22.194 to  55.444   2.160 to  48.960
Queue 1, low  fakeram7_64x256 R0      75.492 to 108.742   2.160 to  48.960
Queue 0, high fakeram7_64x256 MY     108.972 to 142.222   2.160 to  48.960
Queue 1, high fakeram7_64x256 R0     162.270 to 195.520   2.160 to  48.960
============= =============== ====== ================== ==================

12.3 Pins
---------

Each interface has its own edge, and its pins are placed in a fixed order by
script. Pins on the west and east edges are on M4, and pins on the north and
south edges on M5. The supply pins are the M9 straps of section 12.4. The signal
pins are listed below, with positions along the edge at LANES = 8 (floorplan
stage).

====== ======================================= ===== ======================
Edge   Pins, in order                          Layer Position (um)
====== ======================================= ===== ======================
West   prim_credit, prim_valid, prim_data[0]   M4    Even over the core
       to prim_data[363]                             height, 0.52 apart,
                                                     from the bottom
East   bin_ready, bin_valid, bin_data[0] to    M4    Even over the core
       bin_data[127]                                 height, 1.46 apart,
                                                     from the bottom
South  hclk, hresetn, hsel, hready, hwrite,    M5    199.74 to 255.58
       htrans, hsize, haddr, hwdata, hrdata,
       hreadyout, hresp
North  scan_out[15] to scan_out[0],            M5    122.86 to 129.36
       test_mode, scan_en
North  core_clk                                M5    129.85
North  core_rst_n, scan_in[0] to scan_in[15]   M5    130.36 to 136.86
====== ======================================= ===== ======================

The west and east pins are snapped to M4 tracks. The bank row covers the north
edge apart from its ends and the middle gap, so core_clk is placed at the middle
of that gap, which is the middle of the edge, and the test pins and core_rst_n
fill the gap on either side of it. The AHB-Lite pins run from 4 um east of the
queue row to 4 um short of the east die edge.

12.4 Power grid
---------------

The grid runs from rails on M1 and M2 along the rows to a mesh on M8 and M9,
whose M9 straps are the supply pins of the block. VDD and VSS alternate in every
layer. The layers are listed below, with width, spacing between a VDD and a VSS
strap, pitch and offset in um.

====== ================================== ======= ======== ======= ========
Layer  Use                                Width   Spacing  Pitch   Offset
====== ================================== ======= ======== ======= ========
M1     Rails along the rows               0.018            0.54    0
M2     Rails along the rows               0.018            0.54    0
M5     Straps over the core               0.120   0.072    5.4     0.3
M6     Straps over the core               0.288   0.096    5.4     0.513
M7     Straps over the core               0.544   0.128    10.8    1.0
M8     Mesh                               1.600   1.000    21.6    4.0
M9     Mesh and supply pins               1.600   1.000    21.6    4.0
M5     Straps over each macro             0.120   0.072    2.7     1.0
====== ================================== ======= ======== ======= ========

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The
via arrays from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um and
0.114 um, because the default arrays break the cut spacing rules above M6. The
macros have their supply pins on M4. The M5 straps of the macro grid cross
them over each macro and join the M6 straps of the core grid above. The macro
grid uses the 1 um macro halo.

The static IR drop must stay within 3% of the supply on each rail at the
typical corner. The analysis adds 5 mW for each depth bank and 3 mW for each
queue macro, 52 mW in all. The platform gives M8 and M9 no resistance, so the
final stage of the layout run sets the values of the extraction rules for both
layers before its own analysis. At LANES = 8 that analysis is made at the slow
corner (0.63 V, 165 mW in all) and gives 3.19% on VDD and 3.31% on VSS (final
report stage). It is not the analysis that the limit applies to. The drop at
the typical corner with the macro power above is measured by sign-off.

12.5 Clock trees
----------------

core_clk enters at the middle of the north edge, and hclk on the south edge as
the first pin of the AHB-Lite group. Each clock gets its own tree, built after
placement from RVT buffers. The root buffer is BUFx16f, the tree buffer BUFx12,
and the tree may also use BUFx4 and BUFx8. The tree builder is given a skew
bound of 25 ps. Clock nets are routed on M4 to M7.

The tree builder would put the SRAMs on a tree of their own and clock them well
ahead of the registers around them. The clock pins of the twelve SRAMs are
therefore disconnected before the tree is built. Afterwards each SRAM gets a
BUFx12 of its own, driven from the input net of an ungated buffer of the tree
(one that reaches the clock port through buffers alone) and placed beside that
buffer, so that the tap net stays short and the new buffer alone drives the
wire to the macro. The nearest buffer of each tree level below the first is
tried, and the one whose arrival at the SRAM clock pin comes nearest the mean
register arrival less a lead (SRAM_CLOCK_LEAD_PS) at the fast corner is kept.
A lead of 40 ps was tried to give the SRAM inputs part of their 50 ps hold
time, but it cost 12 ps of setup at global route and raised the hold buffers
of the tree stage (run record closure_channel_mouths), so the lead is 0. The nearest ungated leaf alone, used before, hung six banks
on one leaf net with wires of 50 to 116 um and clocked them about 70 ps after
the mean, which cost about 1,300 hold buffers on the write data (run record
closure_sram_clocks). In the layout of closure_final the depth-bank clocks
arrive between 198 and 258 ps against a mean of 233.5 ps at the fast corner
(clock tree stage).

The 364 capture flops of the west band are clocked by the tree like every
other register, and sign-off finds them within 12 ps of the mean register
arrival at every corner. They take their input budget from that mean, with a
minimum input delay of 0. At the fast corner the hold check takes the
reference register's clock early and the capture clock late, 5% each way on
about 225 ps, and adds the 8 ps hold uncertainty and the flop's hold time, so
a capture flop at the mean misses hold by 20 to 35 ps without delay on its
input. Repair before routing added two to four hold cells to each, and on
the routed design these are taken out and repaired again (section 12.7). A
lead on the band's clock was tried and not kept (run record release_1_1). A lead at the fast
corner grows about two and a half times at the slow one, so it costs more
setup at the slow corner than the hold cells that it saves, and sign-off holds
every port register within 5% of the period of the mean at every corner.

Port delays count from the mean clock arrival at the block's registers, which
exists only once the tree is built. The function-mode constraints are therefore
read again after the tree, with propagated clocks, before timing is repaired
again. The trees at LANES = 8 are listed below (clock tree stage of
lanes8_scan_regroup, on placement estimates of the wires, before the SRAM
clock buffers are added). In the routed layout of closure_final, sign-off
gives a core_clk skew of 36 ps and a mean arrival of 409 ps at SS. Sinks
include the two flops of the core reset synchronizer.

========== ====== ======== ====== ================ ========= ===============
Clock      Sinks  Buffers  Leaves Insertion (ps)   Skew (ps) Slew at a
                                                             register (ps)
========== ====== ======== ====== ================ ========= ===============
core_clk   8,808  795      652    426.7 to 450.6   23.9      37.4
hclk       85     4        3      101.1 to 102.4   1.3       33.7
========== ====== ======== ====== ================ ========= ===============

With the timing derates of section 12.7, the timer places the core_clk
registers within 89.5 ps of one another at this stage.

12.6 Scan
---------

After the floorplan, every flop of the netlist is replaced by the ASAP7 scan
flop of the same drive strength and threshold voltage, under its own name and
with the same connections, and its scan enable is joined to scan_en. The two
flops of the core reset synchronizer have an asynchronous reset and no scan
equivalent, so they stay off the chains. At LANES = 8, 8,891 flops are
replaced (floorplan stage).

The chains are stitched after global placement, from the placed locations.
The flops are sorted by the clock port that reaches them through buffers,
inverters and clock gates. The core_clk flops are split by x into 15 columns of
equal count, which become chains 0 to 14, and the hclk flops form chain 15.
Each chain runs down the west half of its column and back up the east half, so
both of its ends lie near the north pins. The last flop of a chain drives its
scan_out pin through a buffer of its own, because its output also feeds logic.
Timing repair is not allowed to remove that buffer.

After the tree is built, each chain keeps its flops and its last flop, but
the flops of one clock leaf are brought together, and the leaves follow in
order of falling clock arrival at the fast corner. Each step between leaves
then runs from a later clock to an earlier one and gains the skew for hold.

A flop whose data comes from a flop of the other clock is the first stage of a
synchronizer, and no chain may end on one. Where a chain would, its last flop
that is not a first stage is moved to its end. The 106 spare registers of
section 12.8 are stitched like the others. The chains of release 1.2 are
listed below (global placement stage).

=========================== ========== ================
Chain                       Clock      Flops per chain
=========================== ========== ================
0, 3, 7 and 11              core_clk   594
1, 2, 4 to 6, 8 to 10,      core_clk   595
12 to 14
15                          hclk       86
=========================== ========== ================

The layout flow leaves scan_en free, with an input delay of half the core
period, so that the scan paths get hold repair and scan_en gets a short buffer
tree of its own. Its paths into hclk registers are cut in the flow, because the
crossing bound would count the core tree's latency into its arrival. Sign-off
holds scan_en and test_mode at their level in each mode.

12.7 Routing and timing repair
------------------------------

Signals are routed on M2 to M7 and clock nets on M4 to M7, within the limit of
M1 to M7 for signal layers. M8 and M9 carry only the supply mesh. Global routing
keeps 25% of the capacity of each layer in reserve, except M6, which keeps
15%. No cell or macro pin lies on M6, so the detailed router needs less reserve
there for pin access. With the full reserve, single tracks were short at the
macro pin edges, where M6 is the only horizontal layer over a macro.

Setup is repaired at the slow corner and hold at the fast corner. The SRAM
views are typical only and serve both corners, so every timing figure of a path
through an SRAM is an estimate. The constraints derate cells and wires by 5%
early and late, and the SRAM cells by 10%. Before the clock tree, repair
works with ideal clocks. After it, repair runs on every violating endpoint
with propagated clocks, to a setup margin of 0 and a hold margin of 10 ps. The
margin was 15 ps in release 1.0. Sign-off's hold at the typical corner runs
about 7 ps above that at the fast corner on register and scan paths, so the
lower margin still leaves the fast corner above 4.4 ps and the typical corner
above 11.1 ps, the worst slacks of release 1.0. The HB delay cells stay on the
dont-use list with the platform's other cells under a full drive, although
hold repair still places some of them. Taken off the list for every step, they
took the west band's setup at the slow corner down to 1.8 ps in the flow's
routed view.

Hold is repaired on global-route estimates, and in the first routed run the
detailed routes of a few short input paths came out faster than estimated.
After detailed routing the routes are therefore written out and extracted by
OpenROAD's extractor, the one that sign-off uses (flow/extract_routes.tcl),
with the vias' resistance from the platform's wire figures. The layout tool's
own extractor gave up to 7% less capacitance on long nets, and on release
1.1's first layout the flow's setup slack on the west capture band then lay up
to 11 ps above sign-off's at the slow corner; on OpenROAD's extraction it lay
within 0.5 ps. The constraints are read again, so that the port delays take
the extracted mean clock arrival. Setup is then repaired to 30 ps and hold to
7 ps (ROUTED_SETUP_MARGIN_PS and ROUTED_HOLD_MARGIN_PS, 5 ps each, which
revision B's ECO stage also uses, plus ROUTED_SETUP_RESERVE_PS of 25 ps and
ROUTED_HOLD_RESERVE_PS of 2 ps), without pin swaps, and the changed nets are routed
again, globally and in detail. Hold repair here mends only the ends that miss
the margin: the layout tool otherwise pads the ends that meet it narrowly as
well. Before that repair, the hold cells on the west capture band are taken
out, because they were put in on estimated wires (run record release_1_1).

The routes then leave many hold cells without a purpose: paths that hold
repair timed on estimated wires, shorter than their routes, keep far more
hold slack than the margin. In release 1.1's first build the band kept up to
41 ps of hold slack at the fast corner on the flops with the least setup slack
at the slow one. Each hold cell is taken out where every path through it keeps
22 ps of hold slack at the slow corner and 10 ps at the fast one
(HOLD_TRIM_SLOW_FLOOR_PS, HOLD_TRIM_FAST_FLOOR_PS) without the cell's own
delay and a reserve of 2 ps (flow/hold_trim.tcl). The slow corner's floor is
the higher one because release 1.0's hold at SS was 17.6 ps. A cell whose driver has other
loads is put back if those fall under 50 ps of setup slack at the slow corner
(HOLD_TRIM_SETUP_FLOOR_PS). On paths under 60 ps of setup slack
(HOLD_TRIM_RESIZE_SETUP_PS), each remaining hold cell, and every delay cell,
then takes the delay cell or buffer, of any flavour, that leaves the least hold
slack above both floors, timed on its own wires with a reserve of 0.5 ps
(HOLD_TRIM_SWAP_RESERVE_PS). Hold repair also turns port buffers into delay
cells, which on a long wire cost the slow corner far more than they give the
fast one. Where an end then misses a margin, setup and hold are repaired once
more, and the changed nets are routed again. After the threshold voltage
stage, the same cells take the flavour of their own type that leaves the least
hold slack above the floors, which keeps the routes.

Scan shift mode times the paths from the east input bin_ready at the scan
period, so the worst setup slack of that mode follows these paths, and the
west capture band's inputs are the block's worst setup paths at the slow and
at the fast corner. PORT_SETUP_PORTS names ports, a corner and a floor each:
bin_ready under 65 ps of setup slack at the slow corner, and prim_data and
prim_valid under 32 ps at the slow corner and under 160 ps at the fast one.
The cells on such a path take another drive strength of their function
before the hold trim's routes, and the next faster flavour after the
threshold voltage stage, where the hold slack through the cell keeps 15 ps
(flow/port_setup.tcl).

Revision B's ECO stage extracts its routes by the same extractor and checks
the same margins without their reserves, so the ends that it did not change
meet them on revision A's layout already.

Repair may use RVT, LVT and SLVT cells everywhere, and it picks the faster
flavours wherever it sizes for speed, also on paths that end far inside the
period. SLVT must stay at or below 32% of all cells, and it should be used only
where a path needs it. After the routed repair, every cell whose paths do not
need its speed is therefore moved to the next slower flavour (SLVT to LVT, LVT
to RVT), in passes from paths with 200 ps of setup slack at the slow corner
down to 35 ps (VT_PASS_SLACKS_PS), on the extracted wires. Cells between a
port and its first register move only where their paths keep 40 ps
(VT_PORT_SETUP_FLOOR_PS), because the port budgets and the scan shift period
are timed on these paths, and the flow's single reference register for both
corners differs from sign-off's one for each. The flavours share
their footprint and pins, so the routes stay. After each pass the design is
timed again. The moved cells on every path under 30 ps (VT_SETUP_FLOOR_PS),
and on every port path under 40 ps, go back one flavour, round by round, and where none is on such a path, the moved
cells on its nets go back, because a slower edge at a side input also slows
the output edge of a cell on the path. A path that was under the floor before
holds no moved cell. The clock network
keeps its flavour. A register moves only where its data inputs have at least
15 ps of hold slack (VT_HOLD_FLOOR_PS), since its hold time changes with the
flavour, and all moved registers go back if the worst hold slack falls by
more than 0.5 ps. The paths into the T3 bound registers keep 70 ps
(VT_ECO_REGISTERS, VT_ECO_SETUP_FLOOR_PS), because revision B's patch puts a
spare gate on the zmax select of each tile (section 14.3). At 50 ps the
routed patch left 4.8 ps on these paths, under the ECO margin.

12.8 Spare cells
----------------

Revision A carries spare cells, so that the next stepping, and a fix found
late, can be made in the metal and via layers alone. They stand in clusters on
a grid of 20 by 15 um over the standard-cell area (SPARE_PITCH_X_UM,
SPARE_PITCH_Y_UM), each cluster in rows no wider than 5 um, and are named
``spare_NN_<type><k>`` by cluster and type (flow/spare_cells.tcl). They are
inserted after the power grid, before any cell of the design is placed, and
their placement is fixed, so that placement, repair and the tree builder
leave them where they are. A grid point is skipped where the cluster, widened
by 2 um (SPARE_KEEPOUT_UM), would touch a macro, a placement blockage or the
west capture band. The blockages are the bank and queue channels, the middle
gap, and the bank channel mouths with the strips beside them, where spares
would cost routing; in the capture band they would cost the band's timing.
53 clusters remain: 38 in the band between the queue row and the bank row, 6
east of the banks and 9 east of the queue.

Each cluster holds the cells below. The mix covers revision B's patch, which
needs three scan registers, the gates of their D logic (OA331, OR2 and
inverters), the zmax select gates (AND2 and OR2), the CONFIG read decode
(NOR2, AND4 and OR2) and a high tie, and the gates that a general late fix
needs. The kit has no 2:1 multiplexer, so AO22 with an inverter on the select
stands in for one. A NAND or NOR with an inverter also serves as an AND or OR.

=========== ======= ================================================
Cell        Count   Use
=========== ======= ================================================
SDFHx1      2       Scan register
INVx1       2       Inversion, the complement of a NAND or NOR
BUFx2       1       Buffer on a rewired net
HB1xp67     1       Hold delay on a rewired path
NAND2x1     1       Logic
NOR2x1      1       Logic
AND2x2      2       Logic, revision B's zmax select
OR2x2       2       Logic, revision B's zmax select and CONFIG read
AND4x1      1       Decode, revision B's CONFIG read
NAND4xp75   1       Decode
AOI21x1     1       Logic
OAI21x1     1       Logic
AO22x1      1       2:1 multiplexer with an inverter
XOR2x1      1       Compare and parity
OA331x1     1       Revision B's discard load enable
TIELOx1     4       Inputs of the spares
TIEHIx1     1       Spare high tie
=========== ======= ================================================

Every input of a spare gate is on one of two low ties of its cluster, and its
output is open. Each spare register has a low tie of its own on D, because
placement repair otherwise gives a register's tied input a tie cell of its
own, and its scan enable is on scan_en. The spare gates are marked dont-touch,
because global placement's buffer removal would otherwise take the spare
buffers out. The registers are not, since the tree builder stops on a sink
that it may not touch.

After global placement each spare register takes a clock (flow/spare_clocks.tcl).
The first of a cluster takes the clock net that most of the 24 nearest
registers share (SPARE_CLOCK_NEIGHBOURS). The walker's and the depth table's
stages sit side by side on clock gates of their own, so the second takes,
of the other clocks that at least 4 of the 48 nearest registers share
(SPARE_CLOCK_SHARE), the one with the fewest spare registers so far. The 106
spare registers then sit on 29 clocks. The tree is built with them as sinks,
and the chains are stitched with them (section 12.6), so that a register
added later joins a leaf and a chain by metal alone.

A change takes a spare as follows (flow/eco_netlist.tcl). Each cell of its
netlist change takes a free spare of the same function, with any order of its
pins, or a free spare of the complement and a free spare inverter, within
50 um (ECO_SPARE_REACH_UM, Manhattan distance) of where the cell belongs. Of
those, the one with the shortest estimated wire to its drivers and loads is
taken, and the driver of a net that settles early (a discard flag) does not
count, so that its wire is the long one. A new register takes the nearest free
spare register on the same clock source within reach. A spare gate is free
while its output is open, and a spare register while its D input is on its
tie. The change stops where a cell finds no spare, and the ECO stage stops
where a cell was added, removed, moved or resized.

The spares add 1,272 cells (1.9% of revision A's placed cells), 142.2 um2 of
cell area and 0.055 mW of power on the sustained workload, nearly all in the
clock pins of the spare registers (run record release_1_2).

13. RTL freeze
==============

The RTL is frozen at LANES = 8, and the outline of section 12.1 was derived from
the netlist of the frozen RTL and is fixed from then on. After the freeze, a change to the RTL needs a
reason from a report, a review or a failing test, and the commit that makes the
change names that reason.

One change was made after the freeze. The latency run failed on slivers that
the level-2 test accepted in vain (61 cycles against 16), so level 2 now tests
tile rows and half-columns (section 4.2, commit 604af76). It added 4,419 cells
and 444 um2 of cell area. Revision B is not a change to this RTL: it is a patch
that the build applies to a copy (section 14).

14. Revision B
==============

Revision B tests primitives with ``discard`` set like any other and never lets
them tighten zmax (section 5.4). It is made as a functional ECO on the routed
database of revision A, in the metal and via layers alone: its cells are
revision A's spare cells (section 12.8), and no cell is added, removed, moved
or resized, fill included. The ECO budget of 400 added or moved cells is
therefore not drawn on, and the spare registers that it takes are sinks of
the clock tree and stages of a scan chain already.

14.1 Function
-------------

The two revisions differ only for discard primitives and in the revision bit
of CONFIG. The table below compares them for a tile of a discard primitive
that is not outside.

============================ ====================== ==========================
Quantity                     Revision A             Revision B
============================ ====================== ==========================
Depth range (tzmin, tzmax)   0 and 0                Section 5.2
Class                        Partial                Section 5.1
Occluded (tzmin > zmax)      Never                  Dropped, counted in
                                                    CULL_COUNT
zmin of a survivor           Set to 0               min(zmin, tzmin)
zmax of a survivor           Unchanged              Unchanged
Covered bit of the entry     Clear                  As classified
CONFIG[16]                   0                      1
============================ ====================== ==========================

14.2 Implementation
-------------------

The RTL of revision B is revision A's with the patch ``eco/revision_b.patch``,
which the build applies to a copy of ``rtl/``. Its changes are listed below.

================= ============================================ =============================
Unit              Change                                       Purpose
================= ============================================ =============================
tlr_depth_range   The group register takes the clamped         Normal depth range
                  bounds for every primitive
tlr_tile_test     ``held_covered`` no longer clears covered    Normal classification
                  for a discard primitive
tlr_walker        New group register ``grp_discard``, loaded   The flag travels with the
                  with the slot's discard flag like            group
                  ``grp_tag``
tlr_depth_table   New registers ``t1_discard`` and             Zmax write enable of each
                  ``t2_discard``, and ``lower_zmax`` of each   tile
                  tile is gated by ``!t2_discard``
wakatipu_tlr      ``grp_discard`` from the walker to the       Wiring, CONFIG[16] reads 1
                  table, ``u_regs`` with ``REVISION`` = 1
================= ============================================ =============================

The banks have one write enable for the whole 128-bit word, so the zmax write
enable of a tile is its ``lower_zmax``, which selects the tile's own zmax into
the new bounds of T2. T3 writes the new bounds and loads them into the
last-written register, so the forwarding of section 6.3 passes the bounds as
written. A group that follows a discard group on the same quad in the next
cycle therefore sees the zmax that the discard group left, and the forwarding
match itself needs no change. The three new registers are each clocked like
the register beside them (``grp_tag``, ``t1_tag``, ``t2_tag``).

14.3 ECO
--------

The ECO stage (``eco.mk``, ``flow/eco_revision_b.tcl`` and
``flow/eco_netlist.tcl``) starts from revision A's routed database and finds
every object by register name, macro pin and cell function. It ties the
discard inputs of the depth-range and classification cones to their value for
a primitive without discard, on a spare high tie. It takes a spare register on
the clock source of each new register's neighbour, copies the neighbour's D
logic onto spare gates, gates each tile's zmax select with ``t2_discard`` on a
spare AND2 or OR2, and sets CONFIG[16] with spare NOR2, AND4 and OR2 gates,
each as section 12.8 gives. Every cell, fill included, is compared with its
master and place before the changed nets are routed again, and the stage
stops on any difference. The routes are extracted and timed against the
routed margins as in section 12.7. Each end under the hold margin then takes
the nearest free spare delay cell within reach, or else a spare buffer, in
front of its input. The cells are compared again, the changed nets are routed
again and the routes are extracted and timed once more. No spare repairs
setup. The stage stops where setup or hold is still under its margin, and its
error lists the worst ends under each margin, at most five of each, with their
slack. The routed netlist is proved equal to the revision B RTL, and
sign-off's frozen check holds the base layers.

A test case can give the stage constraints of its own in ECO_EXTRA_SDC, which
is read after the function mode constraints wherever the routes are timed, so
that it can name the patch's nets. Without it the stage reads only the
constraints of revision A.

On the layout of release 1.2 the stage took 29 spares (three registers, 25
gates and a high tie), every one with at least twice its count of free spares
of its function within reach, and changed no cell. It rerouted 84 nets, and
the routes left setup at +25.7 ps and hold at +7.8 ps in its extracted view,
so no spare delay cell was needed. Revision B's GDS differs from revision A's
in M2 to M7 and V1 to V6 alone (run record release_1_2).

Two cases on the same layout exercise the hold repair and the stop (run
record eco_spare_repair). The table below lists their constraints and
outcome.

============================ ============================ ===========================================
Case                         Constraint                   Outcome
============================ ============================ ===========================================
Hold miss                    At least 25 ps from          Hold at t2_discard -2.1 ps at FF, mended by
(check-negative-eco-hold)    ``t1_discard`` to            the delay spare of the same cluster to
                             ``t2_discard``               +10.9 ps, base layers kept
Setup miss                   At most 500 ps through the   Setup at ack_rdata[16] -35.3 ps at SS, and
(check-negative-eco-setup)   CONFIG revision OR2          the stage stops naming that end
============================ ============================ ===========================================

15. Revision C
==============

Revision C is revision B with the hang of a CLEAR in the end cycle of a clear
mended (section 6.5). It is made as a second functional ECO, on the routed
database of revision B, in the metal and via layers alone, from revision A's
spare cells that revision B left free. No cell of revision A is added,
removed, moved or resized, fill included, and no spare register is taken.

15.1 Function
-------------

In revisions A and B the register unit gives a CLEAR write priority over the
end of the clear. A CLEAR that the core performs in the end cycle of a clear
keeps the request set after the table has finished, and the walker, which
leaves its clear state only once the request is low, waits there until a core
reset. Revision C gives the end of the clear priority. The table below
compares the revisions.

============================ ====================== ==========================
Quantity                     Revisions A and B      Revision C
============================ ====================== ==========================
CLEAR performed in cycle E   Request stays set, the Merged with the clear
of a clear                   walker hangs until a
                             core reset
CLEAR performed before E or  As section 6.5         As section 6.5
after it
CONFIG[17]                   0                      1
============================ ====================== ==========================

The interface description, section 6.1, gives the software workaround for
revisions A and B.

15.2 Implementation
-------------------

The RTL of revision C is revision B's with the patch ``eco/revision_c.patch``,
which the build applies to a copy of ``rtl/`` after revision B's patch. Its
changes are listed below.

================= ============================================ =============================
Unit              Change                                       Purpose
================= ============================================ =============================
tlr_regs          ``clear_done`` is tested before the CLEAR    The end of a clear lowers
                  write in the ``clear_req`` register          the request in every case
tlr_regs          ``read_data[17:16]`` of CONFIG takes         CONFIG[17] reads 1
                  ``REVISION``
wakatipu_tlr      ``u_regs`` with ``REVISION`` = 3             Wiring
================= ============================================ =============================

In gates the new next state of the request is the old one ANDed with the
inverted done flag, which the scan flop of the done register gives directly.

15.3 ECO
--------

The ECO stage of revision C (``revc.mk`` and ``flow/eco_revision_c.tcl``, with
the queries and gate edits of ``flow/eco_netlist.tcl``) starts from revision
B's routed database. It finds the request and done registers by name, puts a
spare AND2 between the request's D logic and its D pin, with the done
register's inverted output as the second input, and ORs revision B's CONFIG
decode into the D input of read data bit 17 on a spare OR2. The cell, routing,
timing, hold repair and stop rules are those of revision B's stage (section
14.3). The routed netlist is proved equal to the revision C RTL, with the
spare registers that revision B took named as synthesis of the patched RTL
names them, and sign-off's frozen check compares revision C with revision A.

On the layout of release 1.3 the stage took two spares (spare_06_and20 and
spare_00_or21, 12.6 and 16.1 um from their drivers, each with at least 18
free spares of its function within reach), changed no cell and rerouted 10
nets. Its extracted view gave setup +25.7 ps and hold +7.8 ps, revision B's
worst paths, so no spare delay cell was needed. Revision C's GDS differs from
revision B's in V1 to V5 and M2 to M6 alone, and from revision A's in V1 to
V6 and M2 to M7 (run record release_1_4).

16. 1.2 GHz grade
=================

The 1.2 GHz grade is revision C laid out anew for a core clock of 833 ps. It
has revision C's function at every register and in every cycle, and takes the
place of revisions A to C in the chip: the outline, the pin shapes, their
edges and their order are revision A's. Revisions A, B and C stay as they
were released.

16.1 Function
-------------

The grade is built from revision C's RTL, which is revision A's ``rtl/`` with
revision B's and revision C's patches applied to a copy (section 15.2). No
RTL change is made for the grade, so CONFIG[17:16] reads 11 as in revision C
and software sees no difference.

16.2 Clocks and port budgets
----------------------------

The setup unit and the parameter-buffer writer run on the core clock, so the
west and east edges keep their shares of the period. The fabric clock, the
AHB-Lite budget and scan shift are those of the 1.1 GHz grade. The table
below gives the figures of the two grades.

=============================== ================ ================
Quantity                        1.1 GHz grade    1.2 GHz grade
=============================== ================ ================
Core clock period               909 ps           833 ps
Core setup uncertainty (3%)     27.3 ps          25.0 ps
Hold uncertainty                8 ps             8 ps
West delay outside (65%)        590 ps           542 ps
West time inside                319 ps           291 ps
West time after uncertainty     292 ps           266 ps
East delay outside (45.1%)      410 ps           376 ps
East time inside                499 ps           457 ps
AHB-Lite delay outside          1.25 ns          1.25 ns
Scan pins in function mode      454.5 ps         416.5 ps
Crossing bound                  909 ps           833 ps
Scan shift period               10 ns            10 ns
=============================== ================ ================

The scan pins carry no data in function mode and are timed at half the core
period, as in the 1.1 GHz grade. The crossing bound between the clocks and
the bound on the core reset's arrival are one core period.

16.3 Implementation
-------------------

The grade runs the block's own flow (section 12) from synthesis to GDS in a
build folder of its own, with its own constraints (``constraints/fast_func.sdc``
for function mode, and ``constraints/fast_shift.sdc``, which reads the 1.1 GHz
grade's ``constraints/shift.sdc``, for scan shift) and
settings (``flow/config_fast.mk``, which reads ``flow/config.mk`` and changes
only what the table below lists). The outline, macro placement, power grid,
spare-cell plan, scan chains, clock-tree structure, routing layers and repair
stages are those of section 12, so the grade is the same floorplan repaired
for the shorter period. The pins are placed from a plan written from revision
A's routed database (``make pin-plan``), because the pin placer sets the
south and north groups by the netlist it is given and moved the south group
by 3.2 um on the grade's.

================================= ============================================
Item                              1.2 GHz grade
================================= ============================================
RTL                               Revision C's patched copy
Synthesis                         At 833 ps, same script and cell rules
Clock tree buffers                SLVT (BUFx16f root, BUFx4 to BUFx12 below)
Pins                              Revision A's, from ``flow/pin_plan.tcl``
Function mode constraints         ``constraints/fast_func.sdc``
Layout settings                   ``flow/config_fast.mk`` on ``flow/config.mk``
Sign-off configuration            ``signoff/wakatipu_tlr_fast.toml``
Frozen against revision A         Ports, pins, pin order, outline
================================= ============================================

16.4 Path-class budgets
-----------------------

Each class below is a group of paths with one cause. A register-to-register
class has the period less the setup uncertainty, 808 ps, for clock-to-output,
logic, wires and setup, with the 5% derate on cells and wires and 10% on the
SRAMs. The west classes have 266 ps and the east ones 432 ps inside the block
with ideal clocks. Once the tree is built, the port delays count from the
mean register arrival, which sign-off takes late for setup while the capture
register's clock is taken early. That costs 10% of the mean arrival at SS,
about 34 ps on the grade's tree (mean 338.1 ps at the port registers, run
fast_3), so the west classes keep about 232 ps and the east ones about 398
ps. A port register early against
the mean loses that offset as well, within sign-off's bound of 5% of the
period. The hold cells on the west band, which hold repair adds at the fast
corner, cost about twice their delay at SS, so the routed stage takes out
those that routing makes unneeded (section 12.7). The merge of the newest in-flight update into a quad just read (SRAM
to table) must stay within one cycle, because the next cull decision depends
on it. The table gives the worst setup slack of each class at SS on the
grade's placement, after placement repair with ideal clocks and with wires
estimated from placement (run record release_1_5, run fast_3).

==================== =========== ========== ============================================
Class                Budget      Placed     Worst path
==================== =========== ========== ============================================
West input capture   266 ps      +40.4 ps   prim_data[313] to u_prim_in.cap_data[313]
West credit output   266 ps      +41.3 ps   u_prim_in.prim_credit to prim_credit
Walker logic         808 ps      +26.3 ps   u_walker.quad_offset[69] to lane_cleared[20]
Register to SRAM     808 ps      +156.9 ps  u_depth_table.t3_qx[2] to depth bank 0 addr_in[0]
SRAM to table        808 ps      +41.7 ps   depth bank 0 rd_out[35] to t3_bounds[47]
Queue SRAM read      808 ps      +397.8 ps  queue bank 0 rd_out[8] to out_data[190]
Queue to walker      808 ps      +46.2 ps   u_prim_queue.out_valid to stage_py_sum[39]
Table to output      808 ps      +36.5 ps   t3_bounds[64] to u_bin_out.out_entry[60]
East input           432 ps      +53.6 ps   bin_ready to u_bin_out.res_room[2]
East output          432 ps      +127.2 ps  u_bin_out.out_valid to bin_valid
AHB-Lite input       1,175 ps    +818.6 ps  haddr[1] to u_ahb_slave.req
AHB-Lite output      1,175 ps    +939.1 ps  u_ahb_slave.hrdata[7] to hrdata[7]
==================== =========== ========== ============================================

Every class is met at placement. The clock tree then moves the port budgets to
the mean register arrival and adds skew between launch and capture, and the
SRAM figures rest on the typical-only SRAM view, so they are estimates. The
slack of each class after routing is given in the run record.

The clock-tree settings of the 1.1 GHz grade, with RVT buffers, gave the
grade's first layout an insertion delay of 420 to 450 ps (run fast_1). The 5%
derates then take up to 10% of the launch and capture branches below their
common part, and the worst path of every class lost 40 to 70 ps to it. The
grade's tree is therefore built from SLVT buffers of the same sizes, with an
insertion delay of 323 to 339 ps and registers 64 ps apart with the derates,
against 92 ps (run fast_3).

16.5 Other targets
------------------

The grade has the 1.1 GHz grade's targets at the shorter period: SLVT at most
32% of cells, hold met at the fast corner, static IR drop within 3% per rail
at the typical corner with the macros at their stated power, signal layers
M1 to M7, and 52% starting utilization in the fixed outline, which the
grade's netlist fills to 52.71%. The shorter period leaves fewer paths with
slack for slower flavours, so the SLVT share rises from revision C's 15.0%.
Only the switching part of the cells' power rises with the clock (by
909/833, 1.09 times), while leakage and the macros' stated power do not, so
the IR drop rises by less than that from revision C's 0.74%.

The RTL is revision C's, so the first-entry latency is revision C's as well:
45 cycles at worst against the target of 16 (section 10.1). The miss stays
listed for the grade as for every revision.
