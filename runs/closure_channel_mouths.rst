=========================================
Run: channel mouths and SRAM clock lead
=========================================

Flow changes of commit 6091e36, before they were committed, on the netlist of
commit 367162a, run from the floorplan through detailed route with the routed
repair. It holds every change of closure_sram_clocks and two more.

1. Cause
========

After closure_sram_clocks, global route ended with three overflowed edges,
all at x = 155 to 165 um and y = 99 to 102 um, below the channel of banks 4
and 5:

    comment: capacity:12 usage:13 congestion:1
    bbox = (163.5900, 99.7500) - (164.1600, 100.3200) on Layer -

The buses of both banks fan out there to the table logic, which global
placement had packed under every channel mouth at 46 to 50% of the area. The
SRAMs of that run were also clocked up to 52 ps after the mean, because the
twelve nearest taps near a bank were all leaves.

2. Fix
======

A soft blockage of each pair channel's width, 8 um deep, now stands below each
of the four bank channels (CHANNEL_MOUTH_UM). The SRAM clock search takes the
nearest tap of each tree level below the first, so that it can reach an
earlier level, and aims at the mean less 40 ps (SRAM_CLOCK_LEAD_PS) to help
the 50 ps hold time of the SRAM inputs. The first two levels are left out,
because in a trial the SRAM wires on the root net delayed the whole tree by
about 10 ps.

3. Result
=========

The SRAMs were clocked between 182.0 and 237.4 ps against a target of
194.9 ps, so the search reached the lead for the queue macros but not for
banks 2, 4, 6 and 7 (clock tree stage):

    Clock tree: u_depth_table.g_bank\[7\]... from clknet_leaf_4_core_clk, 95.8 um away, at 237.4 ps against a target of 194.9 ps

Global route again ended with three overflowed edges, now at x = 163.6 to
164.7 um and y = 96 to 100 um, just below the new band. The picture
runs/congestion_grt.png marks them in blue on the layout at global route. The
hot spots of lanes8_scan_regroup, over banks 3 and 4 beside the middle gap
and at the mouths of the channels of banks 2 and 3 and of banks 4 and 5, are
gone, and the four mouth bands hold 1 to 3% of cell area (46 to 50% before),
which leaves room for the revision B change beside the table logic. Detailed
routing started from the three edges and ended with no violation:

    Routed setup before repair: 6.52 ps
    Routed hold before repair: -4.91 ps
    [INFO RSZ-0032] Inserted 88 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    Routed setup after repair: 6.34 ps
    Routed hold after repair: 13.11 ps

The figures below are the flow's own view, at global route and after the
routed repair.

=============================== =================== ===================== =======================
Figure                          lanes8_scan_regroup closure_sram_clocks   closure_channel_mouths
=============================== =================== ===================== =======================
Setup worst slack, global route +1.10 ps            +12.71 ps             +0.91 ps
Setup TNS, global route         0                   0                     0
First routes, overflow          16,825 tracks on    11,988 tracks on      13,651 tracks on
                                11,086 edges        8,555 edges           9,134 edges
Overflowed edges at the end     22                  3                     3
Hold buffers, tree stage        3,010               2,973                 3,171
Hold buffers, global route      2,252               1,572                 1,502
Hold buffers, routed repair     210                 not run               88
Routed setup after repair       +10.68 ps           not run               +6.34 ps
Routed hold after repair        +13.70 ps           not run               +13.11 ps
Router violations               0                   not run               0
Cells at the last stage         62,726              61,916 (global route) 62,069
=============================== =================== ===================== =======================

4. Not done or unchecked
========================

Overflow did not reach zero before detailed routing. The three edges sit
under the band of banks 4 and 5, so a deeper band there is the next step, and
it was not run. The lead brought more hold buffers at the tree stage than
closure_sram_clocks, and setup at global route fell from +12.71 to +0.91 ps,
so the lead of 40 ps is not shown to pay and should be compared with no lead
in one more run. No sign-off run, finishing stage, GDS, targets script or
floorplan check was run on this layout, and no figure above is sign-off's.
Cell area was not measured. The figures rest on the typical-only SRAM views,
so every path through an SRAM is an estimate.
