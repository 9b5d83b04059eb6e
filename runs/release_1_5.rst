==================================================
Run: release 1.5, the 1.2 GHz grade of revision C
==================================================

The grade is revision C's RTL laid out anew for a core clock of 833 ps, in
revision A's outline and with revision A's pins (specification section 16).
It is built by the block's own stages from synthesis to GDS in build/fast
(``fast.mk``), with its own function-mode constraints
(``constraints/fast_func.sdc``) and settings (``flow/config_fast.mk``), at 7
threads on cores 8 to 14. Revisions A, B and C are built as in release 1.4.
The runs of this record are listed below. Each one started from synthesis in
a build folder of its own; fast_1, fast_2 and fast_3 share their synthesis and,
fast_3 aside, their placement (the placed database of fast_1 and fast_2 has
the same hash, 1537029c).

========== ================================================ ======================
Run        Change                                           Reached
========== ================================================ ======================
fast_1     The block's settings at 833 ps                   global route
fast_lvt   As fast_1, with LVT clock buffers                global route
fast_2     As fast_1, with SLVT clock buffers               sign-off
fast_3     As fast_2, with revision A's pins (pin plan)     sign-off, release
========== ================================================ ======================

1. Synthesis
============

Synthesis at 833 ps gave 53,556 cells, 8,906 of them registers, in 24,563.3
um2, and estimated the clock missed by 110 ps on the walker's tile tests
(u_walker.quad_edge_slot to u_walker.u_tile_test.lane_reached[11]). Revision
C's synthesis at 909 ps gave 53,904 cells. A trial at high synthesis effort
(not kept) estimated a miss of 102 ps with 50,692 cells. Placement repair met
the clock on the default build, so the default stands and the synthesis script
is unchanged.

2. Placement
============

Placement repair met 833 ps with ideal clocks: +20.3 ps on fast_1, from 1,564
violating endpoints, and +17.9 ps on fast_3, whose pins are revision A's. Its
SLVT share was 38.5% before the routed stage's threshold voltage recovery
(fast_1). The worst path of each class on fast_3's placement, with wires
estimated from placement, is in specification section 16.4. Every class was
met there, the walker's the closest at +26.3 ps.

3. Clock tree
=============

On fast_1 the tree, built with the block's settings from RVT buffers, had an
insertion delay of 420.8 to 446.8 ps at SS, and by the timer its registers lay
92.5 ps apart with the derates. Repair after the tree ended at -59.1 ps, and
global route at -36.6 ps (TNS -4,354 ps, a minimum period of 869.6 ps). The
worst path of every class at global route showed the same cause, with wires
estimated from placement:

::

    Walker logic      -44.7 ps  u_walker.cell_read to quad_depth_offset[41]
                                launch clock 459.1 ps, capture clock 389.1 ps
    East input        -46.4 ps  bin_ready to u_bin_out.g_skid[0] clock gate
                                enable, the gate clocked at 251.3 ps against
                                a mean arrival of 452.4 ps
    Table to output   -32.7 ps  t3_bounds[131] to u_bin_out.out_entry[57]
    SRAM to table     -29.5 ps  depth bank 0 rd_out[67] to t3_bounds[198]
    West capture      -32.3 ps  prim_data[358] to cap_data[358], capture
                                clock 399.4 ps against 452.4 ps, and three
                                hold buffers of 33 to 42 ps each

The 5% derates act on the launch branch late and the capture branch early, so
on a tree of 430 ps they cost up to 43 ps on every path, less the credit for
the common part (15 to 29 ps here). On a port path the reference is the mean
arrival taken late. The cost follows the insertion delay, so the tree was
built from faster buffers of the same sizes, with the same skew target and
clustering.

=========== ================ ================ ============= ================
Run         Tree buffers     Insertion at SS  Registers     Global route,
                                              apart         WNS and period
=========== ================ ================ ============= ================
fast_1      RVT              420.8-446.8 ps   92.5 ps       -36.6 ps, 869.6
fast_lvt    LVT              354.3-373.3 ps   74.0 ps       -10.2 ps, 843.2
fast_2      SLVT             286.9-303.9 ps   61.4 ps       met, 824.8
fast_3      SLVT             322.6-339.4 ps   64.0 ps       met, 822.3
=========== ================ ================ ============= ================

The SLVT tree was kept (``flow/config_fast.mk``, Clock tree). It has 605 of
the 67,796 cells of fast_3. The LVT tree of fast_lvt was a settings copy
outside the repository and is recorded here only as the attempt between the
two. Global route of fast_2 and fast_3 ended with no edge short of real
tracks; fast_3 had one M2 edge one track over its derated capacity.

4. Pins
=======

fast_2 was routed and signed off (SIGNOFF FAIL: setup +30.0 ps and hold +8.7
ps at worst, DRC and LVS passed, and the frozen check against revision A
failed on 106 pins, besides the pending rows): the pin placer had put the south group
3.2 um further east than in revision A (``haddr[0]`` at x = 203.904 um
against 200.736 um), because it places the group by the netlist it is given.
The west, east and north groups and the clock pin matched. The grade's
floorplan therefore places every pin from a pin plan written from revision
A's routed database (``scripts/pin_plan.tcl``, ``make pin-plan``, which writes
``flow/pin_plan.tcl``, 620 pins). Applied to the grade's floorplan, its shapes
equalled revision A's on all 620 pins, and fast_3 passed the frozen check
(ports, pins, pin order and outline, 4 of 4).

5. Routed timing by class
=========================

The worst setup path of each class on fast_3's routed database is given below
in ps (``make fast-routed-classes``). The wires are those that the routed
stage extracts with OpenROAD, as sign-off does. The final stage's own SPEF
gave the worst path 18.9 ps less at SS (+3.9 ps on the walker), so it is not
used for this table. The SRAM figures rest on the typical-only SRAM views and
are estimates.

==================== ======== ======== ======== ==================================================
Class                SS       TT       FF       Worst path at SS
==================== ======== ======== ======== ==================================================
West input capture   +22.8    +115.0   +143.4   prim_data[199] to u_prim_in.cap_data[199]
West credit output   +75.4    +108.5   +140.2   u_prim_in.prim_credit to prim_credit
Walker logic         +26.7    +233.7   +342.9   u_walker.level1_sum[70] to fifo1_count[0]
Register to SRAM     +47.6    +263.4   +379.1   u_depth_table.t3_qy[2] to depth bank 1 ce_in
SRAM to table        +69.0    +185.2   +245.2   depth bank 0 rd_out[80] to t3_bounds[81]
Queue SRAM read      +384.1   +446.3   +479.2   queue bank 0 rd_out[108] to out_data[108]
Queue to walker      +31.5    +243.7   +355.0   u_prim_queue.out_data[258] to stage_py_sum[33]
Table to output      +30.1    +241.5   +351.9   t3_bounds[130] to u_bin_out.out_entry[56]
East input           +55.2    +161.4   +218.0   bin_ready to u_bin_out.g_skid[2] clock gate enable
East output          +88.4    +188.7   +257.1   u_bin_out.out_entry[10] to bin_data[10]
AHB-Lite input       +817.2   +939.2   +1,003.1 hsize[1] to u_ahb_slave.req
AHB-Lite output      +932.7   +1,019.4 +1,067.6 u_ahb_slave.hrdata[24] to hrdata[24]
==================== ======== ======== ======== ==================================================

The same classes on revision C's routed database at 909 ps (``make
revc-routed-classes``, on the wires that its ECO stage extracts) are given
below beside the grade's, in ps.

==================== ========================== ==========================
Class                Revision C, SS, TT, FF     Grade, SS, TT, FF
==================== ========================== ==========================
West input capture   +18.2, +117.8, +159.1      +22.8, +115.0, +143.4
West credit output   +98.8, +153.2, +176.2      +75.4, +108.5, +140.2
Walker logic         +29.9, +259.6, +378.1      +26.7, +233.7, +342.9
Register to SRAM     +30.5, +295.6, +433.0      +47.6, +263.4, +379.1
SRAM to table        +44.7, +204.6, +287.9      +69.0, +185.2, +245.2
Queue SRAM read      +434.5, +508.9, +545.8     +384.1, +446.3, +479.2
Queue to walker      +32.0, +281.5, +414.1      +31.5, +243.7, +355.0
Table to output      +30.3, +276.1, +404.0      +30.1, +241.5, +351.9
East input           +51.1, +177.2, +250.3      +55.2, +161.4, +218.0
East output          +63.8, +199.3, +276.8      +88.4, +188.7, +257.1
AHB-Lite input       +824.7, +943.7, +1,005.9   +817.2, +939.2, +1,003.1
AHB-Lite output      +927.9, +1,017.3, +1,066.6 +932.7, +1,019.4, +1,067.6
==================== ========================== ==========================

At SS the grade keeps about revision C's slack on every class that was
closest at 1.1 GHz, 76 ps of period less, and more on the SRAM classes. This
report reads revision C's west class 5.4 ps under sign-off's (+23.6 ps), and
the grade's worst path 0.3 ps over sign-off's (+22.5 ps, section 9). The
routed stage's own figure at its end was +22.37 ps.

6. SRAM timing sensitivity
==========================

The SRAM views are typical only, and the design review of the grade (R6-2,
R6-3) asked what margin the merge cycle keeps if the SRAMs slow from TT to SS
as the cells do. ``make fast-sram-sensitivity`` times fast_3 at SS with the
SRAMs' setup checks 10% longer and their clock-to-output at 1.10 (the
constraints' derate), 1.33 and 1.50 times the typical view:

======================== ============== ============== ==============
Class                    x1.10          x1.33          x1.50
======================== ============== ============== ==============
Register to SRAM         +42.6 ps       +42.6 ps       +42.6 ps
SRAM to table            +69.0 ps       +18.9 ps       -18.2 ps
======================== ============== ============== ==============

The register-to-SRAM class loses 5.0 ps to the longer setup checks (+47.6 ps
without). The merge cycle holds if the SRAM's access time rises no more than
about 1.42 times from TT to SS. The kit gives no SS view, so this stays an estimate and an open item.

7. Cells and hold buffers
=========================

The table below gives fast_3's cells (``make fast-targets`` and ``make
hold-buffers`` in the grade's build) beside revision C's.

================================== ====================== ======================
Quantity                           Revision C, 1.1 GHz    Grade, fast_3
================================== ====================== ======================
Synthesized cells                  53,904                 53,556
Placed cells                       67,625                 67,796
Starting utilization               52.95%                 52.71%
SLVT share                         15.0%                  20.5% (13,886)
LVT share                          not recorded           21.3% (14,457)
RVT share                          not recorded           58.2% (39,453)
Leakage at TT, SLVT cells          not recorded           260.3 uW
Clock-tree cells                   not recorded           605
Hold buffers                       1,254 (revision A)     775
================================== ====================== ======================

The grade carries revision A's spare-cell plan, laid by the same stage: 53
clusters and 1,060 spares, none taken (``make fast-spare-inventory``). Of the
775 hold buffers, 376 are on the west capture band (356 of them added
by the routed stage), 268 on scan paths, 73 on register paths, 44 at SRAM
pins and 14 on the other ports.

8. Attempts that did not pay
============================

- Synthesis at high effort: 8 ps less estimated miss and 5% fewer cells, not
  needed once placement repair met the clock (section 1).
- The LVT clock tree of fast_lvt: global route ended at -10.2 ps.
- fast_2's pins, placed by the pin placer: 106 pins off revision A's.

9. Sign-off of the grade
========================

The grade's release run is the sign-off of fast_3's layout in the clean
checkout's ``make signoff`` (section 10). Its routed DEF and netlist are
byte-identical to fast_3's in the working build (DEF sha256 fa3279b7, netlist
ee3682b8). Every bench and gate-level run of the grade ran at a core period
of 0.833 ns, which sign-off takes from the first clock of the grade's design
description, and the fabric clock at 2.5 ns. Revisions A to C ran at 0.909 ns.

================================ ============================== ==============================
Figure                           Revision C (release_1_4_c)     Grade (release_1_5_fast)
================================ ============================== ==============================
Setup, func, SS, TT, FF          +23.6, +118.1, +154.2 ps       +22.5, +110.5, +140.8 ps
Hold, SS, TT, FF                 +20.8, +15.0, +6.9 ps          +26.0, +15.2, +6.5 ps
Setup, shift, SS, TT, FF         +4,284.6, +4,405.9, +4,473.7   +4,323.3, +4,425.2, +4,483.3
Power on the workload            105.01 mW at 909 ps            110.45 mW at 833 ps
Of it, SRAMs and leakage         89.45 mW, 1.69 mW (revision A) 92.72 mW, 1.76 mW
Static IR drop                   0.74%                          0.93%
Clock arrival at SS, skew        405.6 ps, 37.2 ps              314.9 ps, 29.4 ps
Placed cells, cell area          67,625, 9,137 um2              67,796, 9,230 um2
Utilization                      55.19%                         55.38%
DRC, LVS                         pass, pass                     pass, pass
================================ ============================== ==============================

The sign-off run ended SIGNOFF OPEN with 25 checks passed. The open rows are
the grade's pending rows: the latency run, the goal on the first entry, and
coverage, mutants and gate-level simulation, which need every run to pass.
The frozen check (ports, pins, pin order, outline against revision A's routed
DEF) passed 4 of 4, the rtl check 7 of 7, equivalence 6 of 6 and faults 10 of
10 (revision C's faults, caught by the clear-end run). The record check wrote
the grade's 17 figures to ``runs/signoff.csv``. Its own checks in the same run
gave::

    Verdict: EQUIVALENT (exit 0)                  (routed netlist, revision C's RTL)
    SCAN-SHIFT PASS: 16 chains, 723 shifts
    targets: 6 passed, 0 failed                   (SLVT 20.5%, 52.71% starting)
    LEF-PINS PASS                                 (622 pins, as revision A's)

Coverage and mutants of the grade's RTL at 833 ps on every run but the
latency run (``make measure-function-fast``, build/signoff/measure_fast): 99.457%
of lines, 98.535% of branches, 30 of 30 mutants and 20 of 20 in control logic.
Gate-level simulation of the synthesized and routed netlists of fast_3 on the
same runs (``make measure-gates-fast``, build/signoff/gates_fast): 22 of 22
items from three random starts and all ones.

10. Release runs
================

A clean checkout of commit 611fe30 (outside the repository's folder, beside a
copy of the locked files so that the lock check compares them) ran ``make
signoff SIGNOFF_FLAGS=--record`` with an empty environment: exit 0 after 210
minutes. It laid out revision A and the grade side by side (revision A on
cores 0 to 7, the grade on cores 8 to 14), made revisions B and C by their
ECO stages, wrote the hand-off views of all four, and ran the four sign-off
runs below, which are the release runs, with the project's own checks. The
grade's sign-off ran beside revision A's.

========== ============================== ==========================================
Level      Verdict                        Rows
========== ============================== ==========================================
A          SIGNOFF OPEN, 24 passed        open: bench, coverage, mutants, gatesim,
           (release_1_5)                  goals; not applicable: frozen, antenna,
                                          rebuilt, levels, record
B          SIGNOFF OPEN, 25 passed        open: bench, coverage, mutants, gatesim,
           (release_1_5_b)                goals; not applicable: antenna, rebuilt,
                                          levels, record
C          SIGNOFF OPEN, 25 passed        open: bench, coverage, mutants, gatesim,
           (release_1_5_c)                goals; not applicable: antenna, rebuilt,
                                          levels, record
1.2 GHz    SIGNOFF OPEN, 25 passed        open: bench, coverage, mutants, gatesim,
grade      (release_1_5_fast)             goals; not applicable: antenna, rebuilt,
                                          levels, record
========== ============================== ==========================================

The open rows are those of ``signoff/pending``: the latency run and the goal
on the first entry on every level, and the clear-end run on revisions A and
B. Faults passed on each (5 of 5, 23 of 23, 10 of 10 and 10 of 10). The
routed DEF of revisions A, B and C are byte-identical to release 1.4's (sha256
7b2ff38d, 222dc1ee and b04ad1d5), and every slack, power and IR figure of the
three equals release 1.4's. The grade's DEF (fa3279b7) and netlist equal
fast_3's. The record check added the grade's 17 figures to
``runs/signoff.csv`` and left those of the revisions unchanged.

The project's own checks of the run gave the lines below::

    ECO-COUNT PASS: 0 cells changed, within the budget of 400      (B and C)
    Verdict: EQUIVALENT (exit 0)                                    (A, B, C, grade)
    SCAN-SHIFT PASS: 16 chains, 723 shifts                          (A, B, C, grade)
    Spare inventory: 53 clusters, 1060 spares, 31 taken             (C)
    MASKS metal-only: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6        (C against B)
    ERRATUM PASS: the clear-end run fails on each revision named fail and
    passes on each named pass
    LEF-PINS PASS                                                   (grade against A)

The targets check passed 6 of 6 on each level, and every check on a bad input
failed as expected, the new one among them (the grade's abstract check on a
copy of revision A's abstract with prim_valid moved by one track). CI
(``.ci/run`` on a clean clone of 75798e6 with an empty environment and HOME)
passed 3 of 3 in 638 s.

The commits after 611fe30 change documents, ``runs/signoff.csv``, the wording
of one pending row of the grade (gate-level simulation), and ``fast.mk``,
which gained report targets outside ``make signoff`` (fast-routed-classes,
revc-routed-classes, fast-spare-inventory) and reads the routed stage's SPEF
in fast-sram-sensitivity (``git diff --stat 611fe30``).

A first start of this run, at d948359, was stopped by hand after about 15
minutes, during layout, because the pending rows of the grade were not yet
committed, so its sign-off would have ended SIGNOFF FAIL on the latency rows.
That commit's layout of the grade would also have failed the frozen check on
its pins, as fast_2 did (section 4).

11. Not done
============

- The grade's merge of a depth-bank read is shown only on the SRAMs' typical
  view. With their clock-to-output 1.50 times that view it misses by 18.2 ps
  at SS (section 6). The kit has no SS view of the SRAMs.
- The SRAMs' setup and hold checks carry no derate in the shared
  constraints (design review R6-3). Their setup side was measured (section
  6), their hold side was not.
- The grade keeps the 70 ps threshold voltage floor on the T3 bound
  registers that revision B's patch needed (design review R6-5). Its SLVT
  share is within the limit, and dropping the floor was not tried.
- No top has instantiated the grade, and its views have not been checked
  against flat timing of a top. Its clock-to-output is lower than revision
  A's (integration notes, section 11), which a top must allow for in hold.
- The latency miss, and the open items of releases 1.0 to 1.4, stand on the
  grade as on revision C.
