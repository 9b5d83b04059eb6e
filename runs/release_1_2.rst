==========================================================
Run: release 1.2, spare cells and a metal-only revision B
==========================================================

Revision A of release 1.1 carried no spare cells, so revision B added its 27
cells to the base layers and needed a full mask set. This run puts 53
clusters of spare cells into revision A (specification section 12.8), lays A
out again from synthesis in the fixed outline, and makes revision B's
unchanged functional patch on those spares with wires and vias alone
(section 14.3). The RTL, the patch, the bench and its case files are those of
release 1.1 (the lock is copied in and equal). Layout in build/flow
(``make gds``, 8 threads), revision B in build/revb (``make revb``), whole
sign-off runs build/signoff/final_a and final_b with ``--record`` into
runs/signoff.csv, at commit bb33151 with the flow of this record. Release
1.1's figures are those of its runs final_a and final_b (run record
release_1_1_second), release 1.0's those of final_a2 and final_b2.

1. Spare cells
==============

Each cluster holds 24 cells: two scan registers, two inverters, a buffer, a
delay cell, NAND2, NOR2, two AND2, two OR2, AND4, NAND4, AOI21, OAI21, AO22,
XOR2, OA331, four low ties and a high tie. The mix and its reasons are in the
specification's table. The grid of 20 by 15 um gives 53 clusters clear of the
keep-out areas: 38 in the band between the queue row and the bank row, 6 east
of the banks and 9 east of the queue (``make spare-inventory``).

============================== =================================================
Figure                         Revision A, release 1.2 (final_a)
============================== =================================================
Spare cells                    1,060, with 212 low ties: 1,272 placed cells,
                               1.9% of 67,625
Cell area                      142.2 um2, 1.6% of 9,137.0 um2
Power on the workload (TT)     0.055 mW, nearly all the clock pins of the 106
                               spare registers; leakage 0.12 uW
Spare registers                106 on 29 clocks, in the 16 chains (594 or 595
                               flops on core_clk, 86 on hclk)
============================== =================================================

The first registers' clocks were taken as the two clocks most shared by the
24 nearest registers. In the walker and the depth table, where every stage
sits on a clock gate of its own, that left one spare register on the T1 stage's
clock within 40 um of t1_tag and none on core_clk near grp_tag. The second
register of a cluster now takes the least served of the clocks that at least
4 of its 48 nearest registers share, which spreads the 106 over 29 clocks.

A trial layout put the low tie cell's net under the tie's own name, which
Verilog does not allow: sign-off's netlist reader stopped on it (structure,
equiv, rtl and crossings could not run). The tie nets now end in ``_out``.
Placement repair gave each spare register's tied D input a tie cell of its own
(106 extra ties); each register now has its own tie in the cluster.

2. Revision A
=============

Setup and hold of revision A in sign-off (all in ps; hold is the same in both
modes):

====================== =========== =========== =========== ========================
Slack                  Release 1.0 Release 1.1 Release 1.2 1.2 against 1.1
====================== =========== =========== =========== ========================
Setup, func SS         +14.7       +29.1       +24.4       -4.7
Setup, func TT         +101.6      +116.0      +120.0      +4.0
Setup, func FF         +148.9      +163.4      +154.9      -8.5, missed (below)
Setup, shift SS        +4,275.5    +4,286.6    +4,285.2    -1.4
Setup, shift TT        +4,403.2    +4,409.7    +4,407.7    -2.0
Setup, shift FF        +4,472.5    +4,476.5    +4,474.4    -2.1
Hold, SS               +17.6       +22.5       +21.5       -1.0
Hold, TT               +11.1       +15.3       +15.0       -0.3
Hold, FF               +4.4        +7.3        +7.6        +0.3
====================== =========== =========== =========== ========================

No slack is below release 1.0's. One figure is more than 5 ps below release
1.1's: setup at FF in function mode, +154.9 against +163.4 ps. Its path is
the west capture band's input prim_data[246] to cap_data[246], through four
SLVT inverters that placement repair put on the input, to a capture flop whose
clock arrives 34 ps before the reference register's at FF. No spare cluster
lies on it: the band and 2 um beyond it hold none, and the nearest cluster
starts about 7 um east of the band's edge. Three layouts were judged on it
(sign-off's slack check alone for the trials q1 and q2):

======================================== ================ ================
Layout                                   Setup FF, func   Setup SS, func
======================================== ================ ================
Spares with two clock choices per        +155.1           +27.4
cluster, T3 paths kept at 50 ps (q1)
Spares as released, routed setup         +147.7           +20.1
reserve 15 ps (q2)
Port setup of the band at both corners,  +154.9           +24.4
reserve 25 ps (final_a)
======================================== ================ ================

The first layout held the T3 paths at 50 ps, which left revision B's zmax
paths at +4.8 ps after the patch, under the ECO margin, so it was not kept.

The port setup step (flow/port_setup.tcl) resizes the cells on band inputs
under 160 ps at FF and under 32 ps at SS. It lifted prim_data[246] from +149.7
to +155.2 ps and prim_data[280] from +157.6 to +165.4 ps in the flow's view,
and prim_data[273] at SS from +21.6 to +39.5 ps. The rest of the gap is the
inverter chain, which resizing cannot remove; taking out an inverter pair on
band inputs with hold slack to spare at FF (prim_data[246] holds +37.7 ps) is
the next change. The miss stands.

Other figures of revision A:

================================ ====================== ======================
Figure                           Release 1.1            Release 1.2
================================ ====================== ======================
Hold buffers (make hold-buffers) 1,109                  1,254
SLVT share, leakage at TT        14.3%, 150.5 uW        15.0% (10,113 of
                                                        67,625), 170.9 uW
Global-route overflow            none                   none
Router and DRC violations        0, 0                   0, 0
IR drop                          0.96%                  0.74% (5.2 mV)
Signal layers                    M1 to M7               M1 to M7
Starting utilization             52.95%                 52.95% (spares left
                                                        out, 53.24% with them)
Tile rate                        0.93                   0.93
================================ ====================== ======================

The SLVT share meets the aim of 15% at 14.95%. It rose because the paths into
the T3 bound registers now keep 70 ps (50 in release 1.1) for the spare
detour of revision B's zmax select (section 3), and because the band's port
setup takes faster cells. The hold buffers stay under the aim of 2,500; the
west capture band holds 572 of them.

3. Revision B on the spares
===========================

The ECO stage took 29 spares and added, removed, moved and resized no cell,
by its own count (names, masters and places of every cell, fill included).
Sign-off's frozen check passed with no except list, with 0 changes on each of
ports, pins, pin order, outline, placement, clock tree, base layers and the M8
and M9 straps. Its figures give one cell added (eco_changed_cells = 1, within
the goal of 400): the one difference between the two netlists that it reads is
the spare high tie spare_17_tiehi0, which in revision A has no pin connected
at all and in revision B drives the tile test's discard input. Both layouts
hold it with the same master in the same place. The patch's netlist change is 29
cells this time, against 27 in release 1.1, because synthesis of the
layout's netlist gives the copied D logic and the zmax cuts a slightly
different form (one more zmax cut, and a buffer in the D logic of
t1_discard).

================================ ======= ========== ===========================
Patch cells                      Cells   Spares     Free within reach when
                                                    taken (direct, and by
                                                    complement and inverter)
================================ ======= ========== ===========================
Discard registers                3       SDFHx1     2, 4 and 4 on the
                                                    neighbour's clock
D logic of grp_discard           3       OR2, OA331, 26, 11, 22
                                         INV
D logic of t1 and t2_discard,    4       BUF, INV   22 to 24
register polarity
Zmax select                      12      AND2, OR2  17 to 22
CONFIG read                      6       NOR2, AND4, 6 and 15; 5 and 4 for the
                                         OR2        first AND4; 19
Discard input of the tile test   1       TIEHI      12
================================ ======= ========== ===========================

Every cell had at least twice its count of spares within reach of where it
lands, the discard register of the walker with 2 (the aim's minimum): the
four AND4s of the CONFIG read had 9 candidates at the first take. The spare
registers sit 24.8 um (grp_discard), 5.1 um and 4.1 um from their
neighbours.

The ECO stage rerouted 84 nets by its own count (86 by sign-off's), whose wire
grew from 678.0 to 1,639.4 um (+961.3 um), and its extraction, sign-off's, gave setup +25.65 ps and hold
+7.78 ps against margins of 5 ps, so no spare delay cell was needed. The
GDS layers that differ between the revisions (``make masks``) are M2 to M7
and V1 to V6; M1, V7 to M9 and every base layer are the same.

The paths that the patch touches, in sign-off against release 1.1's
revision B (setup at SS, hold at FF, function mode, worst of each group):

================================= ================== ==================
Ends                              Release 1.1 B      Release 1.2 B
================================= ================== ==================
T3 zmax bounds, setup             +23.6              +33.8
T3 zmax bounds, hold              +10.1              +9.6
grp_discard, setup and hold       +116.8, +35.2      +178.2, +55.0
t1_discard, setup and hold        +664.4, +37.5      +673.5, +27.0
t2_discard, setup and hold        +667.7, +25.5      +691.4, +22.9
CONFIG ack_rdata[16], setup, hold +344.1, +23.5      +374.1, +24.9
Depth range and tile test         +48.8, +14.9       +56.7, +13.5
group registers, setup, hold
================================= ================== ==================

In release 1.2 the discard registers are the spares spare_03_reg0,
spare_06_reg0 and spare_06_reg1. The routed netlist is equal to revision B's
RTL (``make revb-equiv``, EQUIVALENT). That check names the three spares as
synthesis names the new registers in its copy of the netlist; without the
names it ended INCONCLUSIVE with the new registers unpaired. Sign-off's equiv
and rtl checks passed without them. Scan shift passed through all 16 chains
with 723 shifts, the discard registers among them, and the target check
passed 6 of 6.

Revision B's slack in sign-off (final_b), in ps:

====================== =========== =========== ===========
Slack                  Release 1.0 Release 1.1 Release 1.2
====================== =========== =========== ===========
Setup, func SS         +15.6       +23.6       +24.2
Setup, func TT         +98.7       +116.1      +119.0
Setup, func FF         +148.9      +163.6      +154.2
Setup, shift SS        +4,276.4    +4,285.6    +4,285.2
Setup, shift TT        +4,400.3    +4,409.8    +4,406.8
Setup, shift FF        +4,472.5    +4,476.8    +4,473.7
Hold, SS               +18.5       +22.5       +21.3
Hold, TT               +8.2        +15.3       +15.0
Hold, FF               +4.4        +7.5        +6.9
====================== =========== =========== ===========

No slack of revision B is below release 1.0's. The worst hold at FF is the
band input cap_data[106], which the patch does not touch; it lies 0.7 ps
under revision A's, and the cause was not separated.

4. Checks on bad inputs
=======================

- The ECO stage on a copy of revision A without spare AND4 gates ran to the
  end, because a spare NAND4 with a spare inverter serves as an AND4. With the
  NAND4s taken out as well (tests/cases/eco_spares_short.tcl), it stopped:
  "no free spare for eco_config_zero_0 (AND4x1_ASAP7_75t_R) within 50 um of
  (201.5, 4.5)" (``make check-negative-eco-spares``).
- The mask comparison failed on a copy of revision A's GDS with one cell moved
  by a site, with 13 base layers listed, and passed a copy with one M3 box
  added as M3 alone (``make check-negative-masks``). On release 1.1's two GDS
  files, whose revision B added cells, it failed with 10 base layers.
- The spare inventory and the spare marks of the picture both failed on
  release 1.1's layout, which holds no spare cell.
- The ECO stage still stops on a zmax select that the covered flag does not
  decide, and the cell count still fails on a patch over the budget.

5. Sign-off
===========

Revision A (final_a) ended SIGNOFF OPEN with 23 checks passed and open only
on the rows that signoff/pending lists (bench, coverage, mutants, gatesim,
goals: the latency run, 37 primitives over 16 cycles to their first entry,
worst 45). Revision B (final_b) ended SIGNOFF OPEN with 24 passed, frozen among them, and
open on the same rows. The record was renewed by these runs.

Power on the sustained workload (power check, TT):

============================== =========== ===========
Power                          Release 1.1 Release 1.2
============================== =========== ===========
Total                          104.84 mW   105.01 mW
SRAMs, stated                  89.45 mW    89.45 mW
Outside the SRAMs              15.38 mW    15.56 mW
of which clock tree            3.77 mW     3.65 mW
of which registers             5.93 mW     6.09 mW
of which combinational logic   5.69 mW     5.82 mW
Leakage of the standard cells  0.13 mW     0.14 mW
============================== =========== ===========

Power outside the SRAMs rose by 0.18 mW, of which the spare registers' clock
pins take 0.055 mW and the added repair cells most of the rest. Revision B:
105.01 mW, the same split within 0.01 mW.

6. Release 1.1 against 1.2
==========================

Revision A:

================================ ====================== ======================
Figure                           Release 1.1            Release 1.2
================================ ====================== ======================
Synthesized cells                55,106                 55,106
Placed cells                     65,585                 67,625
of which registers               8,903                  9,009 (106 spare)
of which logic                   45,185                 46,509 (1,166 spare
                                                        gates and ties)
of which clock tree              750                    733
of which repair and port         9,638                  10,120
buffers
of which hold buffers            1,109                  1,254
Spare cells, with their ties     none                   1,060, 1,272
Cell area                        8,898.9 um2            9,137.0 um2
Utilization (sign-off)           54.7%                  55.2%
Leakage and power outside SRAMs  0.13 mW, 15.38 mW      0.14 mW, 15.56 mW
SLVT share                       14.3%                  15.0% (14.95%)
Wire length                      700,399 um             740,301 um
Global-route overflow            none                   none
IR drop                          0.96%                  0.74%
Wire capacitance (sign-off)      106.4 pF               113.6 pF
================================ ====================== ======================

Revision B:

================================ ====================== ======================
Figure                           Release 1.1            Release 1.2
================================ ====================== ======================
Placed cells                     65,612                 67,625
Changed cells of the ECO         27 added               none: 29 spares
                                                        rewired
Nets rerouted, wire change       not measured           84, +961.3 um
Layers changed                   every layer: cells     M2 to M7, V1 to V6
                                 added                  
Frozen base layers               not kept               pass
================================ ====================== ======================

7. Worst paths
==============

The worst setup path of each class at SS in function mode (final_a), with the
change that would come next:

=================== ======== ================================================ =========================================
Class               Slack    Path                                             Next change
=================== ======== ================================================ =========================================
West input capture  +24.4 ps prim_data[198] to u_prim_in.cap_data[198]        A buffer on the long input wire; resizing
                                                                              found nothing
Walker logic        +30.0 ps u_walker.cell_read to                            None needed
                             u_walker.quad_depth_least[46]
Register to SRAM    +31.3 ps u_regs.clear_value[14] to depth bank 5           None needed
                             wd_in[110]
Table to output     +31.5 ps u_depth_table.t3_bounds[193] to                  None needed
register                     u_bin_out.out_entry[62]
SRAM to table       +94.1 ps depth bank 0 rd_out[114] to t3_bounds[112]       Holds 70 ps for revision B's patch;
                                                                              +33.8 ps on the zmax bounds in final_b
East input          +56.9 ps bin_ready to u_bin_out.u_out_gate clock gate     Sets scan shift (+4,285.2 ps at SS)
                             enable
AHB input           +824.8   hsize[1] to u_ahb_slave.req                      None needed
                    ps
Setup, worst at FF  +154.9   prim_data[246] to u_prim_in.cap_data[246]        Take out an inverter pair (section 2)
                    ps
Hold, worst at FF   +7.6 ps  prim_data[106] to u_prim_in.cap_data[106]        The routed margin of 7 ps
Hold, worst at TT   +15.0 ps u_depth_table.t3_bounds[70] to t3_bounds[69]     None needed
                             (scan)
=================== ======== ================================================ =========================================

8. Not done
===========

- Setup at FF in function mode of revision A stays 8.5 ps under release 1.1's
  (section 2); the aim of 5 ps is missed after three layouts.
- The power aim of release 1.1 (15% less outside the SRAMs) is not taken up
  again; power outside the SRAMs rose 1.2%.
- No spare-only setup repair exists in the ECO stage: a setup miss after the
  patch stops the stage. Hold misses would take spare delay cells or buffers;
  none was needed, so that path has not run on a real miss.
- The spare registers are stitched into the chains and shifted by the scan
  check, but no test pattern captures through them.
- The mask comparison treats zero-area geometry as absent and a text-only
  difference on a base layer as a difference.
- The ECO stage picks spares by an estimate of wire length (Manhattan
  distances to the pins that they join), not by the router's result.

9. Clean checkout
=================

A clean clone of commit 66a186c, whose layout and scripts are those of this
record (the later commits change documents only), ran ``make signoff`` from
an empty build folder in 1 h 54 min and ended with exit 0:

================================ =================================================
Step                             Result
================================ =================================================
Revision A, sign-off             SIGNOFF OPEN, 23 passed, open on the listed
                                 latency rows; slacks equal to final_a's
Revision A, own checks           scan shift 723 shifts, four-state reset on
                                 netlist and RTL, targets 6 of 6, equivalence
                                 EQUIVALENT
Revision B, sign-off             SIGNOFF OPEN, 24 passed, frozen among them;
                                 slacks equal to final_b's
Revision B, own checks           ECO count 0 changed, equivalence EQUIVALENT,
                                 scan shift 723 shifts, targets 6 of 6
Checks on bad inputs             cell count over budget, undecided zmax cut,
                                 missing AND4 and NAND4 spares, moved cell in
                                 the GDS: each failed as expected; the metal-only
                                 control passed as M3 alone
Spare inventory, mask layers     29 of 1,060 spares taken; M2 to M7 and V1 to V6
Layouts and views                DEF, netlists, LEF and Liberty views of both
                                 revisions byte-identical to this record's;
                                 the GDS files equal by strmcmp; the SPEF files
                                 differ only in their date line
================================ =================================================

The lock check was not applicable in the clone, which has no lock folder
beside it. Continuous integration (``.ci/run`` on a clean clone, empty HOME)
passed 3 of 3 in 11 min 23 s.
