================================================================
Run: release 1.1, hold buffers, threshold voltage and power
================================================================

Revision A was laid out again from synthesis in the fixed outline, with the
hold, clock, placement and threshold-voltage changes below, and revision B was
built from it by its unchanged ECO stage. Layout in build/flow (make gds, 8
threads), whole sign-off runs build/signoff/final_a and final_b. The netlist
is that of release 1.0 (55,106 cells), since no RTL changed. Release 1.0's
figures come from its sign-off runs final_a2 and final_b2 and its layout
(commit ca59b40, rebuilt from f205ce5).

1. Hold buffers of release 1.0
==============================

``make hold-buffers`` lists every hold buffer of a routed layout with the
stage that added it and the class of the shortest path through it at the fast
corner (scripts/hold_buffers.tcl, on the flow's extracted wires). On the
release 1.0 layout it gives:

====================== ====== ====== ====== ====== ======
Class                  Place  Tree   Global Routed Total
                                     route
====================== ====== ====== ====== ====== ======
West capture band      81     1,332  69     7      1,489
South and east ports   0      17     12     0      29
SRAM pins              6      78     67     43     194
Scan, same clock leaf  0      664    33     0      697
Scan, other leaves     0      802    520    32     1,354
Registers, other       0      304    1,076  35     1,415
leaves
Total                  87     3,197  1,777  117    5,178
====================== ====== ====== ====== ====== ======

No hold buffer sits between two registers of one clock leaf in function mode,
and none on a crossing, since hold between the clocks is cut. The register
pairs on other leaves have a mean skew of 4.4 ps at the fast corner, and 80%
of them capture later than they launch. The scan steps within one leaf have
no skew at all.

2. West capture band
====================

Cause
-----

The band was not clocked ahead of its reference. Sign-off's port register
check put its 364 flops within 12 ps of the mean register arrival at every
corner (409 ps at SS, 226 ps at FF). The 56 ps quoted for release 1.0 is the
setup path's late arrival at the reference register (442 ps) against the
capture flop's early one (386 ps), which the 5% derates open up. The hold
check at FF does the same in the other direction, and the inputs have a
minimum delay of 0 from the reference, with no common clock path to credit::

    reference register clock, early          208.8 ps
    prim_data[200] at the flop's D           268.0 ps
    capture clock, late                      248.9 ps
    + 8 ps uncertainty, 6.7 ps hold time     263.6 ps   slack +4.4 ps

A capture flop at the mean thus misses hold by 20 to 35 ps at FF without delay
on its input. The tree and global-route stages repaired that on estimated
wires, to a 15 ps margin, with four or five cells a flop. In a trial layout
of this job the routed band kept up to 30 ps more hold slack at FF than it
needed (prim_data[79], +29.3 ps of hold against +22.4 ps of setup at SS in the
flow's view), and the slow corner paid about twice that delay in setup.

Attempts on the band's clock
----------------------------

Four ways of clocking the band ahead of the mean were tried. None was kept.
A lead at the fast corner grows about two and a half times at the slow one,
so it costs more setup at SS than the hold cells it saves, and sign-off holds
every port register within 45 ps (5% of the period) of the mean at SS.

================================= ==================================== ==================
Attempt (trial run, threads)      Result at the clock tree stage       Verdict
================================= ==================================== ==================
Trunk of four BUFx16f from the    Band 20 ps ahead at the fast corner, 70 ps early at SS,
root, 40 um apart (4)             70 ps ahead at the slow one          outside the window
Trunk of seven BUFx4, 20 um apart 30 ps late at the fast corner        Later than the tree
(4)                                                                    
Group leaf buffers on the nearest Leads of 0 to 13 ps; far taps came   Band -54 ps hold at
tap of each tree level (8)        late on global routes                global route
Group leaf buffers on taps within 7 of 16 groups moved, 3 to 25 ps     Routed setup -21.2
30 um, kept only if earlier (8)   ahead                                ps on a moved group
================================= ==================================== ==================

Fix
---

The band stays on the tree. The routed stage takes out every hold cell on the
record inputs (1,344 in this run) and lets hold repair on the extracted wires
put back what the band needs (flow/eco_timing.tcl). In the flow's routed view
the worst setup went from -8.5 ps to +21.7 ps and the worst hold stayed above
the 5 ps margin. The band now carries 600 hold cells.

========================= ================== ==================
Band figure               Release 1.0        Release 1.1
========================= ================== ==================
Hold cells                1,489              600
Setup slack at SS         +14.7 ps           +18.7 ps
Hold slack at FF          +4.4 ps            +7.1 ps
========================= ================== ==================

3. Other classes
================

Scan steps within one leaf had no skew, so their 697 cells came from the
15 ps margin alone. The margin before routing is now 10 ps, which sign-off's
typical corner allows, because it runs about 7 ps above the fast corner on
these paths (section 6). Scan steps between leaves now run from a later leaf
to an earlier one, since each chain takes its leaves in order of falling
arrival (flow/scan_reorder.tcl). Their mean skew fell from +1.6 ps to 0.1 ps.
The SRAM pins stay under 200 cells.

The register pairs on other leaves stand at 1,191 cells. Their skew is small
(5.0 ps mean), and most of their need comes from the 5% derates on the
clock paths, which the timer credits back only on the part that the two
registers share. Leaf balancing cannot remove that. A tree whose branches share more of their path
from the root, or registers of one pipeline step placed under one leaf, is the
next change. Three quarters of these cells are added at global route, where
the tree's wires are first estimated from routes.

================================ ============ ============
Class                            Release 1.0  Release 1.1
================================ ============ ============
West capture band                1,489        600
South and east ports             29           34
SRAM pins                        194          94
Scan, same clock leaf            697          38
Scan, other leaves               1,354        696
Registers, other leaves          1,415        1,191
Total                            5,178        2,653
================================ ============ ============

The aim of 2,500 is missed by 153 cells.

4. Threshold voltage
====================

The routed stage moves cells to the next slower flavour where their paths keep
30 ps of setup slack at SS, in passes from 200 ps down to 35 ps, and takes
back moved cells on paths that fall under the floor (flow/vt_recover.tcl,
specification section 12.7). The target check gives:

========= ========================== ==========================
Flavour   Release 1.0                Release 1.1
========= ========================== ==========================
RVT       45.2% (31,366), 5.2 uW     64.0% (42,731), 6.2 uW
LVT       25.5% (17,714), 22.1 uW    19.2% (12,807), 18.3 uW
SLVT      29.3% (20,389), 299.1 uW   16.8% (11,237), 198.2 uW
========= ========================== ==========================

Leakage is the mean of each cell's Liberty states at TT. The aim of 15% SLVT
is missed. The trial on release 1.0's layout reached 13.0% before the cells on
port paths were kept (section 6), and in this run 3,533 cells on port paths
keep their flavour.

5. Global route
===============

Strips 16 um beside each bank channel mouth and 12 um deep below its band
hold placement density under 40% in global placement
(flow/macro_place.tcl). The three overflowed edges below banks 4 and 5 are
gone. In a trial run at 4 threads global route ended with none. In this run it
ended with 3 edges of one track each at the pin edge of the first
low queue macro (x 54.2 to 55.3 um), where the macro leaves 7 horizontal
tracks. Detailed routing is clean. runs/congestion_grt.png marks them.

6. Sign-off
===========

The whole run of revision A (build/signoff/final_a, with ``--record``) ended
SIGNOFF OPEN, with 23 checks passed and only the rows that ``signoff/pending``
lists open: bench, coverage, mutants, gatesim and goals, all from the latency
run (37 primitives over 16 cycles to their first entry, worst 45). The record
check was renewed by that run, so it shows as not applicable there.

The slacks of both modes are listed below against release 1.0 (final_a2).

=============== =========== =========== ============
Slack           Release 1.0 Release 1.1 Change
=============== =========== =========== ============
Setup, func SS  +14.7 ps    +18.7 ps    +4.0 ps
Setup, func TT  +101.6 ps   +103.3 ps   +1.7 ps
Setup, func FF  +148.9 ps   +146.6 ps   -2.3 ps
Setup, shift SS +4,275.5 ps +4,268.4 ps -7.1 ps
Setup, shift TT +4,403.2 ps +4,398.5 ps -4.7 ps
Setup, shift FF +4,472.5 ps +4,467.5 ps -5.0 ps
Hold, SS        +17.6 ps    +21.4 ps    +3.8 ps
Hold, TT        +11.1 ps    +14.1 ps    +3.0 ps
Hold, FF        +4.4 ps     +7.1 ps     +2.7 ps
=============== =========== =========== ============

Four figures fall below release 1.0's, so the requirement that no slack ends
lower is not met. Setup at FF in function mode is the west band's. Its setup
and hold slack at FF add up to about 153 ps, which the port budget, the
derates and the flops' setup and hold times fix. Release 1.0 split them as
+148.9 and +4.4 ps, and release 1.1 as +146.6 and +7.1 ps. The shift figures
are all the path from bin_ready to u_bin_out.res_room[2], which is timed at
the scan period and has 40.1 ps of setup slack at SS in function mode against
47.2 ps in release 1.0. The threshold voltage stage leaves the cells of port
paths alone, so the 7 ps came with the new layout. Neither was repaired
before the release runs.

Power on the sustained workload is the power check's, at TT:

============================== =========== ===========
Power                          Release 1.0 Release 1.1
============================== =========== ===========
Total                          105.33 mW   105.26 mW
SRAMs, stated                  89.46 mW    89.46 mW
Outside the SRAMs              15.87 mW    15.80 mW
of which clock tree            3.80 mW     3.85 mW
of which registers             5.99 mW     5.94 mW
of which combinational logic   6.08 mW     6.01 mW
Leakage of the standard cells  0.24 mW     0.17 mW
============================== =========== ===========

The part outside the SRAMs fell by 0.4%, against an aim of 15%. At TT the
leakage of the standard cells is 1.5% of that part, so the threshold voltage
stage moves it little. The hold cells took 0.22 mW and take 0.12 mW. The
rest is dynamic: 5.3 mW of internal power in the registers, which the clock
edges drive at every cycle, 3.9 mW in the clock tree, and 3.9 mW of switching
on the logic nets. The wire length grew from 681,558 um to 753,584 um, and
the switching power of the logic and the tree rose with it. The new
placement, the mouth strips and the scan steps that now join leaves in order
of arrival all change the wire length, and their shares were not separated. Clock gating of the
registers that hold their value is the lever that is left. It needs an RTL
change under the freeze rule of specification section 13 and was not made.

Other figures: IR drop 0.91% (6.4 mV), clock skew 27 ps, port register skew
17 ps, 0 router and 0 DRC violations, wire capacitance 115.9 pF. Figures on
SRAM paths, power and IR drop rest on the typical-only SRAM views and are
estimates.

7. Release 1.0 against 1.1
==========================

The figures of both releases are listed below for revision A. Those of
revision B follow in section 9. Hold buffers by class are in section 3 and the
worst paths in section 8.

================================ ====================== ======================
Figure                           Release 1.0            Release 1.1
================================ ====================== ======================
Synthesized cells                55,106                 55,106
Placed cells                     69,469                 66,775
of which registers               8,903                  8,903
of which logic                   45,555                 45,918
of which clock tree              871                    870
of which repair and port         8,962                  8,431
buffers
of which hold buffers            5,178                  2,653
Cell area                        9,245.9 um2            9,096.8 um2
Utilization (sign-off)           55.4%                  55.1%
SLVT share, leakage at TT        29.3%, 299.1 uW        16.8%, 198.2 uW
LVT share, leakage at TT         25.5%, 22.1 uW         19.2%, 18.3 uW
RVT share, leakage at TT         45.2%, 5.2 uW          64.0%, 6.2 uW
Power, outside the SRAMs         15.87 mW               15.80 mW
Wire length                      681,558 um             753,584 um
Global-route overflow            3 edges                3 edges, elsewhere
Router and DRC violations        0, 0                   0, 0
IR drop                          0.94%                  0.91%
Setup, func, SS / TT / FF        +14.7 / +101.6 /       +18.7 / +103.3 /
                                 +148.9 ps              +146.6 ps
Setup, shift, SS / TT / FF       +4,275.5 / +4,403.2 /  +4,268.4 / +4,398.5 /
                                 +4,472.5 ps            +4,467.5 ps
Hold, SS / TT / FF               +17.6 / +11.1 / +4.4   +21.4 / +14.1 / +7.1
                                 ps                     ps
================================ ====================== ======================

Release 1.0's cell counts by class come from ``make hold-buffers`` on its
layout (rebuilt from commit f205ce5), and its leakage from the target check
on the same layout. Every figure of release 1.1 comes from the layout of this
run and from final_a.

9. Revision B
=============

Revision B was built from this run's database by the ECO stage of release 1.0,
unchanged (``make revb``). It added the 28 cells of the patch, and its own
check of hold on its extraction found the west band at 4.6 ps against the 5 ps
margin, so it added 100 hold cells there and resized 26 port buffers. The
count gives 154 changed cells (128 added, 26 resized, none moved), within the
budget of 400. Release 1.0's ECO changed 27. The routed netlist was proved
equal to revision B's RTL, the scan shift passed through all 16 chains with
718 shifts, and the target check gives 16.8% SLVT of 66,903 cells.

The whole run of revision B (build/signoff/final_b, with ``--record``) ended
SIGNOFF OPEN, with 24 checks passed (frozen among them) and open only on the
listed rows. Its slacks are listed below against release 1.0 (final_b2).

=============== =========== =========== ============
Slack           Release 1.0 Release 1.1 Change
=============== =========== =========== ============
Setup, func SS  +15.6 ps    +8.8 ps     -6.8 ps
Setup, func TT  +98.7 ps    +96.3 ps    -2.4 ps
Setup, func FF  +148.9 ps   +141.1 ps   -7.8 ps
Setup, shift SS +4,276.4 ps +4,267.5 ps -8.9 ps
Setup, shift TT +4,400.3 ps +4,398.8 ps -1.5 ps
Setup, shift FF +4,472.5 ps +4,466.8 ps -5.7 ps
Hold, SS        +18.5 ps    +25.9 ps    +7.4 ps
Hold, TT        +8.2 ps     +14.1 ps    +5.9 ps
Hold, FF        +4.4 ps     +8.9 ps     +4.5 ps
=============== =========== =========== ============

Every setup figure of revision B falls, by up to 8.9 ps. The worst path at
SS is again a west band capture (prim_data[355]), and most of the fall comes
from the register that sign-off takes as the port budget's reference, the one
nearest the mean arrival. For revision A it took u_walker.g_slot[1].held[347]
and for revision B u_walker.u_unpack.stage_px_carry[2], both at a mean of
389.3 ps at SS, but their late arrivals, which time the input's launch for
setup, differ, and prim_data[355] has +38.1 ps of setup in revision A against
+8.8 ps in revision B. The 100 hold cells of the ECO stage add to it. A trial
that repaired revision A's hold 1.5 ps past the ECO stage's margin left the
ECO stage at 28 changed cells, but revision B's setup in that stage's own view
stayed at +8.9 ps, and the trial was not signed off and not kept. Power
outside the SRAMs is 15.81 mW against 15.87 mW.

10. Not done
============

- The aims of 2,500 hold buffers (2,653 reached), 15% SLVT (16.8%) and 15%
  less power outside the SRAMs (0.4%) are missed. For the hold buffers and
  the band, four attempts on the band's clock and the routed repair of the
  band are recorded above. For power and threshold voltage only the one
  stage above was made.
- Setup at FF in function mode and setup in shift mode of revision A, and
  every setup figure of revision B, end below release 1.0's (sections 6 and
  9).
- Global route ends with 3 overflowed edges, at a queue macro's pin edge.
- The trial runs at 4 threads (build/exp*) re-synthesized at that thread count
  (55,118 cells) and are not kept. Their figures above are the flow's own view
  at the clock tree or global route stage.

8. Worst paths
==============

The worst setup path of each class at SS in function mode, from sign-off's
endpoint table (timing/func/SS/sta.tsv of final_a), with the change that would
come next:

============================ ========== ================================================ ==========================================
Class                        Slack      Path                                             Next change
============================ ========== ================================================ ==========================================
West input capture           +18.7 ps   prim_data[207] to u_prim_in.cap_data[207]        None at SS; its window at FF is the
                                                                                         limit (section 6)
Walker logic                 +28.5 ps   u_walker.cell_read to quad_depth_greatest[47]    None needed
Register to SRAM input       +42.9 ps   u_regs.clear_value[8] to bank 1 wd_in[88]        None needed
Table read-merge-compare     +44.4 ps   u_depth_table.t2_read_select[14] to              None needed
                                        t3_bounds[209]
East input                   +40.1 ps   bin_ready to u_bin_out.res_room[2]               A setup margin on this path, which the
                                                                                         shift figures follow
East output                  +72.9 ps   u_prim_in.prim_credit to prim_credit             None needed
AHB input                    +827.9 ps  hsize[1] to u_ahb_slave.req                      None needed
AHB output                   +922.9 ps  u_ahb_slave.hrdata[14] to hrdata[14]             None needed
Register crossing bound      +720.3 ps  u_prim_in.prim_credit to u_req_sync.meta, scan   None needed
Hold, worst at FF            +7.1 ps    prim_data[295] to u_prim_in.cap_data[295]        As the west input capture
Hold, worst at TT            +14.1 ps   u_walker.u_unpack.stage_b[2][1] to               Fewer leaves between chain steps
                                        stage_nb[2][3] (scan)
============================ ========== ================================================ ==========================================

11. Clean checkout
==================

A clean checkout of commit 92692bc into an empty folder outside the
repository's own, with an empty build folder, ran ``make signoff`` with 8
threads on cores 0 to 7. It took 102 minutes 46 seconds and ended with exit
status 0. It printed:

================================ ==============================================
Step                             Result
================================ ==============================================
Layout of revision A             synthesized netlist and final DEF equal byte
                                 for byte to those that final_a judged
Hand-off views of both           equal byte for byte to those of this run,
revisions                        the GDS files equal by strmcmp
Sign-off, revision A             SIGNOFF OPEN, 23 passed (record among them);
                                 open: bench, coverage, mutants, gatesim, goals
Scan shift, revision A           SCAN-SHIFT PASS: 16 chains, 716 shifts
Four-state reset, revision A     RESET-X PASS on the netlist and the RTL
Targets, revision A              6 passed, 0 failed
Equivalence, revision A routed   EQUIVALENT
Sign-off, revision B             SIGNOFF OPEN, 24 passed (frozen and record
                                 among them); open: bench, coverage, mutants,
                                 gatesim, goals
Changed cells, revision B        ECO-COUNT PASS: 154 cells changed, within the
                                 budget of 400
Equivalence, revision B routed   EQUIVALENT
Scan shift, revision B           SCAN-SHIFT PASS: 16 chains, 718 shifts
Targets, revision B              6 passed, 0 failed
Negative ECO checks              the count failed on the over-budget patch,
                                 and the patch stopped on the undecided
                                 select, as expected
================================ ==============================================

Its figures equal those of final_a and final_b above. The lock check was not
applicable there, since the checkout had no locked limits beside it. Run in
the repository, it passed in final_a and final_b. Commits after 92692bc change
only documents, so the release commit builds the same layout.