=====================================================================
Run: release 1.1, second build: every slack at or above release 1.0's
=====================================================================

The first build of release 1.1 (commit 3a9f8c9, run record release_1_1) left
four slack figures of revision A and every setup figure of revision B under
release 1.0's, and global route with 3 overflowed edges. This run lays
revision A out again from synthesis in the fixed outline with the changes
below, builds revision B from it by the unchanged ECO stage, and signs both off.
The RTL, the bench and its case files are those of release 1.0 (the lock is
copied in and equal). Layout in build/flow (``make gds``, 8 threads, commit
217ec3d), revision B in build/revb (``make revb``), whole sign-off runs
build/signoff/final_a and final_b with ``--record`` into runs/signoff.csv
(commit ca6a9c6). Release 1.0's figures are those of its runs final_a2 and
final_b2, and release 1.1's first build those of its final_a and final_b, as
run record release_1_1 gives them.

1. What was found
=================

Four causes were read off the first build's layout and reports, each with a
sign-off timing view rebuilt in the layout tool from sign-off's own SPEF and
the flow's view beside it (probes, not committed):

- The routed stages timed the design on the layout tool's own extraction,
  which gave up to 7% less capacitance than sign-off's on long nets. On the
  west capture band the flow's setup slack at SS lay from 8.7 ps above to
  11.6 ps below sign-off's, pin by pin. Timed on OpenROAD's extraction of the
  same routed DEF, the flow's band slack came within 0.5 ps of sign-off's at
  SS and FF, setup and hold.
- The hold repair of the layout tool pads the ends that meet the margin
  narrowly as well as those that miss it. The routed repair and the stages
  before it therefore left many paths far above the margin: in the first
  build the band flops with the least setup slack at FF held 37 to 41 ps of
  hold slack there (cap_data[307]: setup +146.6 ps, hold +37.4 ps at FF).
- Revision B's setup fell because its ECO stage, which checks hold on its own
  extraction against 5 ps, found one band input 0.4 ps under and, padding,
  added 100 hold cells on the band: prim_data[355] went from +38.1 ps to
  +8.8 ps at SS with one new 30 ps cell. The run record of the first build
  put the fall down to the port budget's reference register; the reference
  registers' late arrivals differ by 1 ps only (421.2 against 422.2 ps), so
  that reading was wrong.
- The 3 overflowed edges (M6, one track each) lay over the first low queue
  macro, whose read buses and those of its partner crossed it to merge logic
  and output registers placed west of it (x about 17 to 20 um), because the
  queue channel's soft blockage kept the merge logic out of the channel
  between the two pin edges.

Scan shift mode follows the paths from bin_ready, whose function-mode slack
the first build left 7 ps under release 1.0's; after the changes below the
worst of them is a clock gate enable (u_bin_out.u_out_gate), clocked about
170 ps ahead of the registers.

2. Changes
==========

All are in the flow (specification sections 12.2 and 12.7); none in the RTL,
constraints or the ECO stage.

========================================== =========================================================
Change                                     Files
========================================== =========================================================
Queue channels limit global placement      flow/macro_place.tcl, flow/mouth_strips_off.tcl
density to 40% instead of a soft blockage
Routed stages extract the routed DEF with  flow/extract_routes.tcl, flow/eco_timing.tcl,
OpenROAD's extractor                       ``EXTRACT_CMD`` in tools/tools.mk
Routed repair to margin and reserve        flow/eco_timing.tcl, flow/config.mk
(setup 5+15, hold 5+2 ps), missed ends
only
Hold trim: cells without a purpose out,    flow/hold_trim.tcl
cells of less delay on paths under 60 ps
Drive and flavour on the bin_ready paths   flow/port_setup.tcl
Threshold voltage also on port paths       flow/vt_recover.tcl
(floor 40 ps), and 50 ps on the paths into
the T3 bound registers that revision B's
patch lengthens
Revision B's view: hold on the ECO stage's flow/eco_timing.tcl
own extraction lifted to 5.1 ps by the
cell change that costs least setup
Hold buffer accounting counts the trim's   scripts/hold_buffers.tcl
put-back cells
Congestion marks accept a missing report   flow/congestion_marks.tcl
only with a final total of 0
========================================== =========================================================

The route stage of this run gives, in its own log: routed repair 576 hold
cells for 332 ends after the band's 1,485 were taken out; hold trim 1,585 of
2,694 hold cells out (6 put back for setup), 356 hold and delay cells of less
delay; bin_ready paths from +51.4 to +58.6 ps at SS by 3 drives; threshold
voltage 21,296 cells moved; revision B's view at +5.15 ps of hold, so nothing
changed there; setup +29.5 ps and hold +7.5 ps at the end on OpenROAD's
extraction.

Trials on the way, each judged by a quick sign-off (``--only slack``) or the
route log, and not kept: the trim on the first build's layout without a setup
check on the driver (a QN net took a removed buffer's load, SS setup +4.4 ps);
a trim floor of 12 ps at the fast corner (four band pins stuck at +11 to
+16 ps of setup); revision B's view repaired with new cells (one band input
lost 66 ps of setup at SS, final setup -0.4 ps and +9.9 ps in two runs); and
the threshold voltage stage without the 50 ps floor on the T3 paths, after
which revision B's ECO stage found -8.0 ps of setup in its view and resized
14 cells, one of which, widened, moved by 54 nm; the whole run of revision B
on that layout failed the frozen check and was stopped (its slack alone had
passed, +20.3 ps at SS).

3. Hold buffers
===============

``make hold-buffers`` on this layout:

====================== ====== ====== ====== ====== ====== ============ ===========
Class                  Place  Tree   Global Routed Total  Release 1.1, Release 1.0
                                     route                first build
====================== ====== ====== ====== ====== ====== ============ ===========
West capture band      0      5      16     574    595    600          1,489
South and east ports   0      5      2      0      7      34           29
SRAM pins              3      7      4      0      14     94           194
Scan, same clock leaf  0      35     5      0      40     38           697
Scan, other leaves     0      95     189    3      287    696          1,354
Registers, other       0      63     98     5      166    1,191        1,415
leaves
Total                  3      210    314    582    1,109  2,653        5,178
====================== ====== ====== ====== ====== ====== ============ ===========

The aim of at most 2,500 is met: 1,109, a fifth of release 1.0's. The stage
columns give where a kept cell was first put in; the hold trim took out 1,585
cells of all classes after the routes, which is why the tree and global-route
columns are small. The band's hold at FF is +7.3 ps at worst (cap_data[209])
and its setup at SS +29.1 ps (cap_data[309]), against +4.4 and +14.7 ps in
release 1.0.

4. Threshold voltage
====================

The target check (``make check-targets``, ``make revb-targets``):

========= ========================== ========================== ==========================
Flavour   Release 1.0                Release 1.1, first build   Release 1.1
========= ========================== ========================== ==========================
RVT       45.2% (31,366), 5.2 uW     64.0% (42,731), 6.2 uW     65.3% (42,813), 6.1 uW
LVT       25.5% (17,714), 22.1 uW    19.2% (12,807), 18.3 uW    20.4% (13,370), 19.7 uW
SLVT      29.3% (20,389), 299.1 uW   16.8% (11,237), 198.2 uW   14.3% (9,402), 150.5 uW
========= ========================== ========================== ==========================

Revision B gives the same shares (14.3% SLVT, 9,402 of 65,612 cells). The aim
of at most 15% SLVT is met. Cells on port paths now move where those paths
keep 40 ps, since the flow's view of them now matches sign-off's.

5. Global route and routing
===========================

Global route ends with no overflowed edge (M6 at 33.5% of its capacity, the
tightest area 105% of what detailed routing can fill at (104.9, 124.3) um, 0.3%
of the die above 100%). Detailed routing ends with 0 violations, and
runs/congestion_grt.png has no marks. The global-route wire length fell from
882,311 um to 829,333 um, and the routed wire length that sign-off measures
from 753,584 um (release 1.1, first build) and 681,558 um (release 1.0) to
700,399 um.

6. Sign-off
===========

Revision A (final_a) ended SIGNOFF OPEN with 23 checks passed and open only on
the rows that signoff/pending lists (bench, coverage, mutants, gatesim,
goals: the latency run, 37 primitives over 16 cycles to their first entry,
worst 45). Revision B (final_b) ended SIGNOFF OPEN with 24 passed, frozen among
them, and open on the same rows. The record was renewed by these runs.

====================== =========== =========== =========== =========== =========== ===========
Slack                  A, 1.0      A, 1.1      B, 1.0      B, 1.1      A, 1.1      B, 1.1
                                   first                   first
====================== =========== =========== =========== =========== =========== ===========
Setup, func SS         +14.7       +18.7       +15.6       +8.8        +29.1       +23.6
Setup, func TT         +101.6      +103.3      +98.7       +96.3       +116.0      +116.1
Setup, func FF         +148.9      +146.6      +148.9      +141.1      +163.4      +163.6
Setup, shift SS        +4,275.5    +4,268.4    +4,276.4    +4,267.5    +4,286.6    +4,285.6
Setup, shift TT        +4,403.2    +4,398.5    +4,400.3    +4,398.8    +4,409.7    +4,409.8
Setup, shift FF        +4,472.5    +4,467.5    +4,472.5    +4,466.8    +4,476.5    +4,476.8
Hold, SS               +17.6       +21.4       +18.5       +25.9       +22.5       +22.5
Hold, TT               +11.1       +14.1       +8.2        +14.1       +15.3       +15.3
Hold, FF               +4.4        +7.1        +4.4        +8.9        +7.3        +7.5
====================== =========== =========== =========== =========== =========== ===========

All figures in ps; hold is the same in both modes. Every slack of both
revisions ends at or above release 1.0's. The smallest gains are in scan shift
at FF (+4.0 and +4.3 ps) and hold at FF (+2.9 and +3.1 ps).

Power on the sustained workload (power check, TT):

============================== =========== =========== ===========
Power                          Release 1.0 1.1, first  Release 1.1
============================== =========== =========== ===========
Total                          105.33 mW   105.26 mW   104.84 mW
SRAMs, stated                  89.46 mW    89.46 mW    89.45 mW
Outside the SRAMs              15.87 mW    15.80 mW    15.38 mW
of which clock tree            3.80 mW     3.85 mW     3.77 mW
of which registers             5.99 mW     5.94 mW     5.93 mW
of which combinational logic   6.08 mW     6.01 mW     5.69 mW
Leakage of the standard cells  0.24 mW     0.17 mW     0.13 mW
============================== =========== =========== ===========

The part outside the SRAMs fell by 3.1%, against the aim of 15%. The split
is sign-off's (clock, sequential and combinational power of its report; the
leakage is the sum over the standard cells of its instance table). Revision B:
104.84 mW, the same split within 0.01 mW.

Other figures: IR drop 0.96% (6.7 mV), clock skew 35.5 ps, port register
skew 18.8 ps, cell area 8,898.9 um2 (utilization 54.7%), wire capacitance
106.4 pF. Figures on SRAM paths, power and IR drop rest on the typical-only
SRAM views and are estimates.

7. Release 1.0 against 1.1
==========================

Revision A:

================================ ====================== ====================== ======================
Figure                           Release 1.0            Release 1.1, first     Release 1.1
================================ ====================== ====================== ======================
Synthesized cells                55,106                 55,106                 55,106
Placed cells                     69,469                 66,775                 65,585
of which registers               8,903                  8,903                  8,903
of which logic                   45,555                 45,918                 45,185
of which clock tree              871                    870                    750
of which repair and port         8,962                  8,431                  9,638
buffers
of which hold buffers            5,178                  2,653                  1,109
Cell area                        9,245.9 um2            9,096.8 um2            8,898.9 um2
Utilization (sign-off)           55.4%                  55.1%                  54.7%
SLVT share, leakage at TT        29.3%, 299.1 uW        16.8%, 198.2 uW        14.3%, 150.5 uW
Power outside the SRAMs          15.87 mW               15.80 mW               15.38 mW
Wire length                      681,558 um             753,584 um             700,399 um
Global-route overflow            3 edges                3 edges, elsewhere     none
Router and DRC violations        0, 0                   0, 0                   0, 0
IR drop                          0.94%                  0.91%                  0.96%
================================ ====================== ====================== ======================

Revision B: 65,612 placed cells; the ECO stage changed 27 (27 added, none
moved, resized or removed, by its own count and by sign-off's), against 27 in
release 1.0 and 154 in the first build. Its own checks found setup +11.1 ps
and hold +6.4 ps on its extraction, so its routed repair changed nothing. The
routed netlist was proved equal to revision B's RTL, the scan shift passed
through all 16 chains with 718 shifts, and the target check passed 6 of 6.

The repair and port buffers rose by about 1,200 (9,638 against 8,431). The
routed setup repair now aims at 20 ps and adds buffers; how the rise divides
between it and the earlier stages was not separated.

8. Worst paths
==============

The worst setup path of each class at SS in function mode (final_a), with the
change that would come next:

=================== ======== ================================================ =========================================
Class               Slack    Path                                             Next change
=================== ======== ================================================ =========================================
West input capture  +29.1 ps prim_data[309] to u_prim_in.cap_data[309]        None needed
Walker logic        +30.2 ps u_walker.u_unpack.stage_dx[6] to                 None needed
                             u_walker.g_slot[1].held[356]
Register to SRAM    +31.6 ps u_prim_queue.stored_count[4] to queue bank 0     None needed
                             low addr_in[2]
Table to output     +32.4 ps u_depth_table.t3_bounds[64] to                   None needed
register                     u_bin_out.out_entry[53]
SRAM to table       +50.4 ps depth bank 0 rd_out[112] to t3_bounds[248]       Holds 50 ps for revision B's patch;
                                                                              +23.6 ps after it in final_b
East input          +58.3 ps bin_ready to u_bin_out.g_skid[3] clock gate      Sets scan shift (+4,286.6 ps at SS); its
                             enable                                           gate is clocked 170 ps early
AHB input           +823.1   hsize[1] to u_ahb_slave.req                      None needed
                    ps
Hold, worst at FF   +7.3 ps  prim_data[209] to u_prim_in.cap_data[209]        The routed margin of 7 ps
Hold, worst at TT   +15.3 ps u_walker.fifo1_mask[2][6] to fifo1_mask[3][6]    None needed
                             (scan)
=================== ======== ================================================ =========================================

9. Not done
===========

- Power outside the SRAMs fell 3.1%, not 15%. Two attempts were made: the
  threshold voltage stage (first build, 0.4%) and the hold trim with port-path
  recovery (this build). At TT the standard cells' leakage is 0.13 mW, under 1%
  of that part; the rest is dynamic: 5.9 mW in the registers, which the clock
  edges drive every cycle, 3.8 mW in the clock tree and 5.7 mW in the logic.
  The lever left is clock gating of registers that hold their value, an RTL
  change under the freeze rule of specification section 13, not made. The aim
  stands missed, with fewer than three attempts.
- The margins in scan shift at FF (+4.0 ps over release 1.0) and of the band's
  hold at FF rest on paths that the flow times with one port-budget reference
  register for both corners, where sign-off takes one for each; the flow's
  view and sign-off's agreed within 0.5 ps on the band in this layout.
- Release 1.0's open items stand: the first-entry latency (45 > 16 cycles) and
  the rows it keeps open, the typical-only SRAM views, one SPEF model.
- The hand-off views still carry the layout tool's own extraction (section
  10 of the integration notes), not OpenROAD's that the routed stages now use.

10. Clean checkout
==================

A clone of commit 217ec3d into an empty folder outside the repository's own
built both layouts and all hand-off views from an empty build folder (``make
gds``, ``make revb``, ``make handoff``, 8 threads). The record commit ca6a9c6,
which changes runs/ and documents only, was then pulled into it, and ``make
signoff`` there rebuilt nothing and ran every check. It ended with exit
status 0:

================================ ==============================================
Step                             Result
================================ ==============================================
Layouts of both revisions        synthesized netlists, final DEFs and routed
                                 netlists equal byte for byte to those that
                                 final_a and final_b judged
Hand-off views of both           equal byte for byte to those of this run, the
revisions                        GDS files equal by strmcmp
Sign-off, revision A             SIGNOFF OPEN, 23 passed (record among them);
                                 open: bench, coverage, mutants, gatesim, goals
Scan shift, four-state reset     SCAN-SHIFT PASS (16 chains, 716 shifts),
                                 RESET-X PASS on the netlist and the RTL
Targets, equivalence, A          6 passed, 0 failed; EQUIVALENT
Sign-off, revision B             SIGNOFF OPEN, 24 passed (frozen and record
                                 among them); same open rows
Revision B count, equivalence,   ECO-COUNT PASS (27 cells), EQUIVALENT,
scan, targets                    SCAN-SHIFT PASS (718 shifts), 6 passed
Negative ECO checks              the count failed on the over-budget patch and
                                 the patch stopped on the undecided select, as
                                 expected
================================ ==============================================

The lock check was not applicable there (no locked limits beside the clone);
in the repository it passed in final_a and final_b. CI (.ci/run on a fresh
clone of 894747a with an emptied environment) passed 3 of 3 in 10 min 45 s.
