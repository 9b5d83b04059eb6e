==========================================
Run: SRAM clock taps and the fixed outline
==========================================

Flow changes of commit 6091e36, before they were committed, on the netlist of
commit 367162a, run through global route only. The outline is now the fixed
figure of the specification, and the netlist is the LANES = 8 netlist of that
commit (50,699 cells with the macros), so the die equals that of
lanes8_scan_regroup.

1. Cells added by the flow
==========================

The routed layout of lanes8_scan_regroup has 62,726 placed cells against
50,687 synthesized, taps, fill and macros left out. The classes below were
counted by instance name in the database of each stage. Names that synthesis
gave and that survive are 46,839, so the flow removed 3,848 synthesized cells
(buffers taken out by repair and logic that repair wrote anew) and added the
15,887 cells of the table, a net gain of 12,039.

=========================== ====== =========================================
Class                       Cells  Stage that added them
=========================== ====== =========================================
Hold buffers                5,544  tree 3,009, global route 2,252, detailed
                                   route 210, floorplan and placement 73
Setup and slew buffers      5,878  timing-driven global placement (6,532
                                   inserted), net after later removals
Logic written anew          2,672  setup repair at placement
Tie cells                     471  one tie cell for each tied pin
Clock tree                    811  799 tree buffers and 12 SRAM clock buffers
Port buffers                  408  286 input, 122 output
Slew and load repair           87  repair_design
Scan output buffers            16  scan stitching
Antenna diodes                  0  no antenna violation at either stage
=========================== ====== =========================================

Taps and end caps (7,514) are not in the count.

2. Where the hold buffers sit
=============================

Each chain of hold buffers was traced to its driver and its loads. After the
tree (4_cts) and after global route (5_1_grt) of lanes8_scan_regroup the
largest groups were as below.

================================== ============ ============
Chain                              After tree   After global
                                                route
================================== ============ ============
Flop to scan input (SI)            1,216        1,631
Primitive input port to capture    1,194        1,295
Logic to depth bank write data       229        1,039
Logic to queue write data            159          290
Logic to flop data                   116          529
================================== ============ ============

The depth bank write data was the cause that the flow itself made. Every
SRAM clock buffer was a copy of the nearest ungated leaf, driven from that
leaf's input net and placed at the macro pin. Near the banks only gated
leaves exist, so six banks hung on the input net of one leaf
(clknet_leaf_18_core_clk) with wires of 50 to 116 um:

    Clock tree: u_depth_table.g_bank\[4\]... on clknet_leaf_18_core_clk beside sram_clkbuf_4, 50.0 um from the leaf
    Clock tree: u_depth_table.g_bank\[7\]... on clknet_leaf_18_core_clk beside sram_clkbuf_7, 115.7 um from the leaf

At the fast corner bank 4 was clocked at 306.5 ps against a mean register
arrival of 237.2 ps, and with the 50 ps hold time of the SRAM inputs each
write data bit needed about two buffers in the bank pin channels.

Scan input chains are mostly margin. Of the 1,093 chain heads after the tree,
498 join flops on one leaf, where a typical hop (u_walker.level1_sum[8]/SI)
has 7.3 ps of hold slack without its buffer, under the hold margin of 15 ps.
The other 595 step between leaves. The primitive inputs need about four
buffers a bit because the capture registers at the west edge are clocked
about 25 ps after the mean, and the input delay counts from a reference
register near the mean (fast corner, 258.2 ps against 232.6 ps in the path of
prim_data[243]). The port budgets are the specification's and were not
changed.

3. Fix
======

Each SRAM now gets its own buffer, placed beside the tap whose input net it
shares, so that the tap net stays short. The twelve nearest ungated buffers
of any level were tried, and the one whose arrival at the SRAM clock pin came
nearest the mean register arrival was kept. The middle gap between the two
middle bank pairs also got a soft placement blockage, because the congestion
report of lanes8_scan_regroup had most of its overflowed edges over banks 3
and 4, on the nets from their read pins to logic placed in the gap:

    net _009344_  drv u_depth_table.g_bank\[3\]...  bbox 105,108-157,127
    comment: capacity:11 usage:13 congestion:2  bbox = (142.5000, 105.4500) ...

In this run the SRAMs were clocked between 216.7 and 275.0 ps against a mean
of 222.9 ps (clock tree stage).

4. Figures
==========

The figures below are the flow's own view at global route.

=============================== =================== ===================
Figure                          lanes8_scan_regroup closure_sram_clocks
=============================== =================== ===================
Setup worst slack               +1.10 ps            +12.71 ps
Setup TNS                       0                   0
First routes, overflow          16,825 tracks on    11,988 tracks on
                                11,086 edges        8,555 edges
Overflowed edges at the end     22                  3
Hold buffers, tree stage        3,010               2,973
Hold buffers, global route      2,252               1,572
Depth bank write data chains    1,039 buffers       173 buffers
Cells at global route           62,516              61,916
=============================== =================== ===================

5. Not done or unchecked
========================

The three edges left over lie below the channel of banks 4 and 5, which the
next run (closure_channel_mouths) addressed. The run stopped at global route,
so no routed or sign-off figure exists for it. The scan and primitive input
hold buffers were not reduced. A global hold margin below 15 ps would remove
most of the same-leaf scan buffers, but it was not tried, because the margin
covers the difference between estimated and routed hold.
