==========================================
Wakatipu-TLR Runs
==========================================

Every run that decided something is listed below, with the stage it reached.
Slacks are sign-off's at the slow corner for setup and the worst corner for
hold where the run reached sign-off, and otherwise the flow's own view at that
stage. Overflow is the global route's count of gcell edges over their derated
capacity at its end (none was short of real tracks). Cell area is the standard
cells' area without fill and taps, and cells are the placed cells of the final
layout, or the netlist's cells for the synthesis run.

====================== ======= ========= ======== ====== ======= ======== === ======== ======
Run                    Commit  Stage     Setup ps TNS ps Hold ps Overflow DRC Cell um2 Cells
====================== ======= ========= ======== ====== ======= ======== === ======== ======
lanes4_first_route     b3325c2 sign-off  +8.7     0      -1.2    not kept 0   7,729    56,493
lanes4_hold_repair     cecf7e3 sign-off  +4.4     0      +13.6   not kept 0   7,742    56,931
lane_count             27c836b synthesis +1       0      n/a     n/a      n/a n/a      50,699
lanes8_first_route     8ba2d89 sign-off  -0.7     -0.7   +13.7   not kept 0   9,153    69,443
lanes8_scan_regroup    e9db4e0 sign-off  +7.1     0      +13.0   22       0   8,608    62,726
closure_sram_clocks    367162a gl. route +12.7    0      n/a     3        n/a n/a      61,916
closure_channel_mouths 367162a det.route +6.3     0      +13.1   3        0   n/a      62,069
latency_attempt_3      604af76 synthesis +3       0      n/a     n/a      n/a n/a      55,118
latency_attempt_4      604af76 synthesis -180     n/a    n/a     n/a      n/a n/a      69,125
latency_attempt_5      604af76 synthesis -76      n/a    n/a     n/a      n/a n/a      62,268
closure_final          ca59b40 sign-off  +14.7    0      +4.4    3        0   9,246    69,469
eco_revision_b         883dcaa sign-off  +15.6    0      +4.4    n/a      0   9,249    69,496
band_taps_all          none    det.route +0.6     0      +9.6     1        0   n/a      n/a
band_taps_near         none    det.route +4.6     0      +9.5     n/a      0   n/a      n/a
release_1_1            5630772 sign-off  +18.7    0      +7.1    3        0   9,097    66,775
release_1_1_b          5630772 sign-off  +8.8     0      +8.9    n/a      0   9,106    66,903
release_1_2            bb33151 sign-off  +24.4    0      +7.6    none     0   9,137    67,625
release_1_2_b          bb33151 sign-off  +24.2    0      +6.9    n/a      0   9,137    67,625
eco_spare_repair       46db5ed ECO case  +25.7    0      +7.8    n/a      0   9,137    67,625
release_1_3            aa7736d sign-off  +24.4    0      +7.6    none     0   9,137    67,625
release_1_3_b          aa7736d sign-off  +24.2    0      +6.9    n/a      0   9,137    67,625
release_1_4            ade66a0 sign-off  +24.4    0      +7.6    none     0   9,137    67,625
release_1_4_b          ade66a0 sign-off  +24.2    0      +6.9    n/a      0   9,137    67,625
release_1_4_c          ade66a0 sign-off  +23.6    0      +6.9    n/a      0   9,137    67,625
release_1_5            611fe30 sign-off  +24.4    0      +7.6    none     0   9,137    67,625
release_1_5_b          611fe30 sign-off  +24.2    0      +6.9    n/a      0   9,137    67,625
release_1_5_c          611fe30 sign-off  +23.6    0      +6.9    n/a      0   9,137    67,625
fast_1                 none    gl. route -36.6    -4,354 n/a     0        n/a n/a      n/a
fast_lvt               none    gl. route -10.2    n/a    n/a     0        n/a n/a      n/a
fast_2                 489e969 sign-off  +30.0    0      +8.7    0        0   9,196    67,547
fast_3                 07706d5 det.route +22.4    0      +6.3    1        n/a n/a      67,796
release_1_5_fast       611fe30 sign-off  +22.5    0      +6.5    1        0   9,230    67,796
measured_1_5           d44d137 sign-off  +24.4    0      +7.6    none     0   9,137    67,625
measured_1_5_b         d44d137 sign-off  +24.2    0      +6.9    n/a      0   9,137    67,625
measured_1_5_c         d44d137 sign-off  +23.6    0      +6.9    n/a      0   9,137    67,625
measured_1_5_fast      d44d137 sign-off  +22.5    0      +6.5    1        0   9,230    67,796
====================== ======= ========= ======== ====== ======= ======== === ======== ======

The records are:

- lanes4_first_route.rst: the first pass to GDS and sign-off, hold missed on
  a detailed route, gate simulation judged before reset
- lanes4_hold_repair.rst: hold repaired on the extracted detailed routes
- lane_count.rst: cell counts at LANES 2, 4 and 8, and the choice of 8
- lanes8_first_route.rst: setup missed by 0.7 ps on the record capture, and
  most hold buffers on scan inputs
- lanes8_scan_regroup.rst: chains regrouped by clock leaf and setup repaired
  on the detailed routes
- closure_sram_clocks.rst: the cells that the flow adds, SRAM clock buffers
  chosen by arrival, the middle gap blocked, and the outline fixed
- closure_channel_mouths.rst: bands below the bank channels blocked and an
  SRAM clock lead, through detailed route
- latency_attempt_1.rst to latency_attempt_5.rst: the first-entry latency;
  attempts 1 to 3 test level 2 by tile rows and columns (3 kept, 61 to 30
  cycles), 4 splits the level-1 test by owned super-tile and strip (21), and 5
  takes two level-1 children a cycle (22); 4 and 5 miss the clock
- closure_final.rst: revision A laid out again with the kept walker and the
  closure changes, signed off with the latency rows open, worst paths
- release_1_1.rst: release 1.1, revision A laid out again with the hold,
  placement and threshold-voltage changes and revision B by its ECO stage;
  band_taps_all and band_taps_near are its trials of a lead on the west
  band's clock (section 2), made at 8 threads on the flow between commits
  4357c0c and 5630772, with the flow's own routed view after the routed
  repair
- release_1_1_second.rst: release 1.1's second build, revision A laid out
  again with the routed stages on sign-off's extraction, the hold trim and
  the queue channels' density limit, revision B by its ECO stage, both
  signed off, and the clean-checkout make signoff
- release_1_2.rst: release 1.2, revision A laid out again with 1,060 spare
  cells and revision B made on 29 of them with wires and vias alone, both
  signed off, with two trial layouts (q1, q2) judged by sign-off's slack check
  alone, and the clean-checkout make signoff
- eco_revision_b.rst: revision B by the ECO stage on closure_final's database,
  and its sign-off
- bench_access_checks.rst: the testbench's checks of every SRAM access and
  skid slot clock edge, and the mutants they catch (measured without the
  latency run)
- release_1_3.rst: release 1.3, the verification closure of both revisions
  (search timing and access checks, faults of both sign-offs, revision B's
  coverage and mutants, gate-level simulation), with the clean-checkout make
  signoff whose two sign-off runs are the release runs
- release_1_4.rst: release 1.4, revision C by a second ECO on revision B's
  database, the clear-end run on the three revisions, the review of the fix,
  and the clean-checkout make signoff whose three sign-off runs are the
  release runs
- release_1_5.rst: release 1.5, the 1.2 GHz grade: runs fast_1 (the block's
  settings at 833 ps), fast_lvt and fast_2 (LVT and SLVT clock buffers),
  fast_3 (revision A's pins from a pin plan), the routed class table, the SRAM
  timing sensitivity, and the clean-checkout make signoff whose four sign-off
  runs are the release runs. fast_1 and fast_lvt stopped at global route, and
  fast_lvt was made from a settings copy outside the repository. The slacks of
  fast_3 are the routed stage's own view at its end; its sign-off is
  release_1_5_fast, of the same layout
- measured_1_5.rst: the gate-level pending rows narrowed to their failing
  runs, shown once on a damaged netlist of the grade; coverage, mutants and
  gate-level simulation of every level inside make signoff, with a measurement
  on a bad input; and the clean-checkout make signoff of d44d137, which
  rebuilt release 1.5's layouts byte for byte
- eco_spare_repair.rst: the ECO stage's spare hold repair on a raised hold
  requirement at t2_discard, and its stop on a tightened setup path, on
  release 1.2's database; the slacks of that row are the stage's own view
  after the repair
- release.rst: make signoff on a clean checkout of f205ce5 (both revisions
  rebuilt to the recorded figures), and the release runs of sign-off

The two closure runs were made on the flow changes of 6091e36 before they
were committed, on the netlist of 367162a, and their slacks are the flow's own
view (global route, or the routed repair for closure_channel_mouths). Their
hold at global route was not read. The latency attempts were judged by
synthesis and the testbench, and their slack is synthesis's estimate of the
layout.

runs/signoff.csv holds the figures that sign-off recorded (``signoff run
--record``), last from the release 1.3 runs of the clean checkout (unchanged
from release 1.2's), which the record check of later runs compares with.

The trial placements before these runs were not recorded. The first LANES 4
placement of the earlier walker missed setup by about 109 ps in the walker,
which was then re-pipelined (commit 7712b91). The trial placement at LANES 8
(build/flow_l8) reached +23.6 ps of setup and +0.4 ps of hold in the flow's
own view after repair.
