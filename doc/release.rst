===========================
Wakatipu-TLR Release Notes
===========================

1. Release 1.5
==============

Release 1.5 adds the 1.2 GHz grade: revision C's RTL laid out anew on all
layers for a core clock of 833 ps, in revision A's outline and with its pins,
so that it takes the place of revisions A to C in the chip (specification,
section 16, and run record release_1_5). Revisions A, B and C are rebuilt from
the RTL, patches, flow and layouts of release 1.4. The grade's constraints keep
the west and east shares of the period (542 ps and 376 ps outside), and its
clock tree is built from SLVT buffers, which took global route from -36.6 ps
to met. Its pins come from a plan written from revision A's routed database.

The figures of the grade are listed below beside those of revision C.

================================ ============================== ==============================
Figure                           Revision C, 1.1 GHz            1.2 GHz grade
================================ ============================== ==============================
Core clock period                909 ps                         833 ps
Setup, func, SS, TT, FF          +23.6, +118.1, +154.2 ps       +22.5, +110.5, +140.8 ps
Hold, SS, TT, FF                 +20.8, +15.0, +6.9 ps          +26.0, +15.2, +6.5 ps
Setup, shift, SS                 +4,284.6 ps                    +4,323.3 ps
Power on the workload, IR drop   105.01 mW, 0.74%               110.45 mW, 0.93%
Placed cells, SLVT share         67,625, 15.0%                  67,796, 20.5%
Hold buffers                     1,254 (revision A)             775
Faults caught                    10 of 10 (clear-end run)       revision C's 10 of 10
Mutants, all and control         30 of 30, 20 of 20             30 of 30, 20 of 20
Line and branch coverage         99.457%, 98.535%               99.457%, 98.535%
Gate-level items                 22 of 22                       22 of 22, at 833 ps
================================ ============================== ==============================

The grade's merge of a depth-bank read rests on the SRAMs' typical view and
keeps +18.9 ps at SS if the SRAMs are 1.33 times slower there, but misses at
1.50 times. A review of the grade's plan by a reviewer who had no part in it
found eight faults, each fixed or listed (design review, section 6). The
latency miss stands on every revision and on the grade, and revisions A and B
carry the erratum.

A clean checkout of commit 611fe30 rebuilt the three revisions and the grade
with ``make signoff`` (exit 0 after 210 minutes) and recorded its four
sign-off runs, each SIGNOFF OPEN on the rows of ``signoff/pending`` alone
(run record release_1_5, section 10). The layouts of revisions A, B and C are
byte-identical to release 1.4's. Release 1.5 is the commit that records that
rebuild; its message begins "Release 1.5".

2. Release 1.4
==============

Release 1.4 adds revision C, a second metal-only stepping on revision B's
routed database that mends the hang of a CLEAR performed in the end cycle of
a clear (``runs/release_1_4.rst``). Revisions A and B are rebuilt from the
RTL, patch, flow and layouts of release 1.3 and carry the erratum, with the
software rule of the interface description, section 6.1. The specification
now gives the outcome of a CLEAR in every cycle of a clear and of a core or
fabric reset during one (sections 6.4 and 6.5), and a new testbench run,
clear_end, checks it on every revision: it fails by its watchdog on revisions
A and B and passes on revision C.

The figures of revision C are listed below beside those of revision B.

================================ ============================== ==============================
Figure                           Revision B                     Revision C
================================ ============================== ==============================
CLEAR in the end cycle of a      Hangs the walker until a core  Merged with the clear
clear                            reset (erratum)
CONFIG[17:16]                    1                              3
Spares rewired                   29                             31 (two more)
Cells added, moved or resized    0                              0
Setup, func, SS, TT, FF          +24.2, +119.0, +154.2 ps       +23.6, +118.1, +154.2 ps
Hold, SS, TT, FF                 +21.3, +15.0, +6.9 ps          +20.8, +15.0, +6.9 ps
Power, IR drop                   105.01 mW, 0.74%               105.01 mW, 0.74%
Faults of the patch caught       23 of 23 (discard run)         10 of 10 (clear-end run)
Mutants, all and control         30 of 30, 20 of 20             30 of 30, 20 of 20
Line and branch coverage         99.457%, 98.535%               99.457%, 98.535%
Gate-level items                 20 of 20                       22 of 22
================================ ============================== ==============================

Every figure of revision C is at or above release 1.0's. Revision C's GDS
differs from revision B's in V1 to V5 and M2 to M6 alone. A review of the fix
by a reviewer who had not seen it found no fault in the RTL and eight in the
documents and the verification, each closed or listed (design review,
section 5). The misses of releases 1.0 to 1.3 stand, and revisions A and B
carry the erratum.

A clean checkout of commit ade66a0 rebuilt all three revisions with ``make
signoff`` (exit 0 after 196 minutes) and recorded its three sign-off runs,
each SIGNOFF OPEN on the rows of ``signoff/pending`` alone (run record
release_1_4, section 9). Release 1.4 is the commit that records that rebuild;
its message begins "Release 1.4".

3. Release 1.3
==============

Release 1.3 delivers both revisions with the RTL, the patch, the flow and the
layouts of release 1.2, and closes the verification gaps that releases 1.0 to
1.2 left (``runs/release_1_3.rst``). The testbench now checks the cycle of each
primitive's first and last entry on an idle tiler against a cycle model of the
descent (specification, section 4.3), and every SRAM access and skid slot
clock edge against the reference model, through access logs of the macro and
clock-gate models (sections 6.3, 6.4, 7.4 and 8.2). Revision B's coverage and
mutants are measured, 23 mutants of its patch logic are faults of its
sign-off, gate-level simulation of both routed netlists runs on every run but
the latency run, and the ECO stage's spare hold repair and setup stop run on
committed cases.

The verification figures are listed below against release 1.2. All are
measured without the latency run, which still fails on its own limit.

================================ ============================== ==============================
Figure                           Revision A, 1.2 to 1.3         Revision B, 1.2 to 1.3
================================ ============================== ==============================
Mutants caught, all              25 to 30 of 30                 not measured to 30 of 30
Mutants caught, control logic    20 to 20 of 20                 not measured to 20 of 20
Faults planted by sign-off       none to 5 of 5 caught          none to 23 of 23 caught
Line coverage                    99.455% to 99.455%             not measured to 99.457%
Branch coverage                  98.556% to 98.556%             not measured to 98.535%
Gate-level runs                  not run to 20 of 20 items      not run to 20 of 20 items
Spare hold repair                never run to one miss mended   n/a
                                 on a spare, base layers held
================================ ============================== ==============================

The bench figures that sign-off reads (first entry 45 cycles in the latency
run, 7.4637 tiles a cycle and 5,131 cycles in the workload run) and the
routed layouts of both revisions are those of release 1.2. A design fault
found by reading, not by a run, is listed: a CLEAR written in the cycle in
which a clear ends hangs the tiler until a core reset. The misses of releases
1.0 to 1.2 stand.

A clean checkout of commit aa7736d rebuilt both revisions with ``make
signoff`` and recorded its two sign-off runs, both SIGNOFF OPEN on the latency
rows alone, with every slack, power and IR figure equal to release 1.2's and
the routed DEF and netlists identical (run record release_1_3, sections 6 and
7). Release 1.3 is the commit that records that rebuild; its message begins
"Release 1.3".

4. Release 1.2
==============

Release 1.2 delivers both revisions with the same RTL, patch and kinds of
hand-off views as release 1.1. Revision A is laid out again with 1,060 spare
cells in 53 clusters (specification, section 12.8), and revision B is made on
29 of them as a metal-only stepping: no cell is added, moved, resized or
removed, and its GDS differs from revision A's in M2 to M7 and V1 to V6 only
(``runs/release_1_2.rst``). The hand-off SPEF now comes from the extraction
that the routed stages and sign-off use.

The figures are listed below against release 1.1. Those of revision A come
from sign-off run final_a and those of revision B from final_b.

================================ ============================== ==============================
Figure                           Revision A, 1.1 to 1.2         Revision B, 1.1 to 1.2
================================ ============================== ==============================
Placed cells                     65,585 to 67,625, with 1,272   65,612 to 67,625
                                 spare cells and ties
Changed cells of the ECO         n/a                            27 added to none; 29 spares
                                                                rewired
Mask layers of the stepping      n/a                            every layer to M2 to M7 and
                                                                V1 to V6
Hold buffers                     1,109 to 1,254                 none added by the ECO
SLVT share of cells              14.3% to 15.0%                 14.3% to 15.0%
Power outside the SRAMs          15.38 to 15.56 mW              15.39 to 15.56 mW
Setup at SS, func                +29.1 to +24.4 ps              +23.6 to +24.2 ps
Setup at TT and FF, func         +116.0 and +163.4 to +120.0    +116.1 and +163.6 to +119.0
                                 and +154.9 ps                  and +154.2 ps
Setup at SS, TT and FF, shift    +4,286.6, +4,409.7, +4,476.5   +4,285.6, +4,409.8, +4,476.8
                                 to +4,285.2, +4,407.7,         to +4,285.2, +4,406.8,
                                 +4,474.4 ps                    +4,473.7 ps
Hold at SS, TT and FF            +22.5, +15.3, +7.3 to +21.5,   +22.5, +15.3, +7.5 to +21.3,
                                 +15.0, +7.6 ps                 +15.0, +6.9 ps
Global-route overflow            none to none                   frozen with revision A
================================ ============================== ==============================

Every slack of both revisions is at or above release 1.0's. Revision A's
setup at FF in function mode is 8.5 ps under release 1.1's, more than the
5 ps that this release allowed, on a west band input that no spare cluster
touches; it stands as a miss. The misses of releases 1.0 and 1.1 stand.

A clean checkout of commit 66a186c rebuilt both revisions with ``make
signoff`` to the figures above (run record release_1_2, section 9). Release
1.2 is the commit that records that rebuild; its message begins "Release 1.2".

5. Release 1.1
==============

Release 1.1 delivers both revisions again, with the same RTL and the same
kinds of hand-off views as release 1.0, from a new layout of revision A and
revision B made from it by the unchanged ECO stage. The layout recovers hold
buffers, threshold voltage and power without giving any slack away
(``runs/release_1_1_second.rst``).

Release 1.1 was first named at commit 3a9f8c9. That build left revision A's
setup at FF and in scan shift and every setup figure of revision B under
release 1.0's, and global route with 3 overflowed edges (``runs/release_1_1.rst``).
The build below replaces it.

The figures are listed below against release 1.0. Those of revision A come
from sign-off run final_a and those of revision B from final_b.

================================ ============================== ==============================
Figure                           Revision A, 1.0 to 1.1         Revision B, 1.0 to 1.1
================================ ============================== ==============================
Placed cells                     69,469 to 65,585               69,496 to 65,612
Hold buffers                     5,178 to 1,109                 not counted, none added by
                                                                the ECO
SLVT share of cells              29.3% to 14.3%                 not measured to 14.3%
Power outside the SRAMs          15.87 to 15.38 mW              15.87 to 15.39 mW
Setup at SS, func                +14.7 to +29.1 ps              +15.6 to +23.6 ps
Setup at TT and FF, func         +101.6 and +148.9 to +116.0    +98.7 and +148.9 to +116.1
                                 and +163.4 ps                  and +163.6 ps
Setup at SS, TT and FF, shift    +4,275.5, +4,403.2, +4,472.5   +4,276.4, +4,400.3, +4,472.5
                                 to +4,286.6, +4,409.7,         to +4,285.6, +4,409.8,
                                 +4,476.5 ps                    +4,476.8 ps
Hold at SS, TT and FF            +17.6, +11.1, +4.4 to +22.5,   +18.5, +8.2, +4.4 to +22.5,
                                 +15.3, +7.3 ps                 +15.3, +7.5 ps
Global-route overflow            3 edges to none                frozen with revision A
Changed cells of the ECO         n/a                            27 to 27
================================ ============================== ==============================

The misses of release 1.0 stand. Of the aims of this release, power outside
the SRAMs fell 3.1%, not 15%; the aims of 2,500 hold buffers and 15% SLVT are
met.

A clean checkout rebuilt both revisions with ``make signoff`` to the figures
above (run record release_1_1_second, section 10). Release 1.1 is the commit
that records that rebuild; its message begins "Release 1.1".

6. Release 1.0
==============

5.1 Contents
------------

Release 1.0 delivers both revisions of Wakatipu-TLR as routed databases and
GDS, each with its hand-off views, from the commit named in section 5.3. A clean
checkout rebuilds them with ``make signoff``, which lays out revision A from
its RTL, makes revision B by the scripted ECO on revision A's routed database,
writes the views of both (``make handoff``) and runs the sign-off command and
the project's own scripts on each.

The views of each revision are listed below. Every file is built, none is
committed.

=========================== ===================================================
View                        Content
=========================== ===================================================
Routed database, DEF, GDS   The final layout, with fill
LEF                         Outline, pins on M4 and M5, supply straps on M9
Liberty                     Timing models at SS, TT and FF, each written in a
                            session of its own from an SDC without driving
                            cells
Netlist                     The routed netlist
SPEF                        Parasitics at SS, TT and FF
SDC                         One file for each mode (func and shift)
=========================== ===================================================

5.2 Status
----------

Neither revision is signed off. The whole sign-off runs of both end SIGNOFF
OPEN: every check passes except those that the one missed target causes, which
stand in ``signoff/pending``. The table below lists the misses that stand at
this release.

============================== ============================================== ==================
Miss                           Reason                                         Listed as
============================== ============================================== ==================
First entry over 16 cycles     Cells accepted in vain by the conservative     bench, goals
(45 at worst)                  search still cost a select cycle each; three
                               different attempts did not reach 16
                               (specification, sections 4.3 and 10.1)
Coverage, mutants and gate     Each needs every run of the testbench to       coverage, mutants,
simulation not judged          pass, and the latency run fails on its own     gatesim
                               limit. Without it, coverage is 99.5% of lines
                               and 98.6% of branches, and 25 of 30 mutants
                               are caught (one short of the bar)
============================== ============================================== ==================

The release run of sign-off (``signoff run CONFIG --release``) was run on
each revision, with the results below.

Both release runs were made on a clean checkout outside the repository's own
folder, where the lock comparison has nothing to compare (shown as not
applicable). Run in the repository, the lock check of sign-off passed for both
configurations (``signoff run CONFIG --only lock``). Revision A's run was made
on the checkout of commit 1fd2abb, and revision B's on the same checkout
brought to f205ce5; no layout input differs between the two commits or from
the release commit.

========== ======================= ==========================================
Revision   Verdict                 Rows
========== ======================= ==========================================
A          SIGNOFF FAIL, 23 passed failed: bench, coverage, mutants, gatesim,
           (build/signoff/         goals; not applicable: lock, frozen,
           release_a, 47 minutes)  antenna, rebuilt, levels, faults
B          SIGNOFF FAIL, 24 passed failed: bench, coverage, mutants, gatesim,
           (build/signoff/         goals; not applicable: lock, antenna,
           release_b, 49 minutes)  rebuilt, levels, faults
========== ======================= ==========================================

The release bar fails only on the listed miss. Each failed row is one that
``signoff/pending`` lists, and each fails on the latency run of the testbench
(37 primitives of tests/cases/latency.txt over 16 cycles to their first entry,
worst 45) or on a check that needs that run to pass:

- bench: the latency run, 14 of 15 runs passed;
- coverage and mutants: not measured, because every run must pass first;
- gatesim: the latency run on the synthesized and the final netlist, 20 of 22
  runs passed;
- goals: the figure bench_first_entry_cycles is not measured by a failing
  run; the other goals passed (3 of 4 on revision A, 4 of 5 on revision B,
  which adds eco_changed_cells at 27 against at most 400).

Every other check that applies passed, in func and shift at SS, TT and FF, and the record
check of both runs found the figures equal to those in ``runs/signoff.csv``
(19 of 19 on revision A, 20 of 20 on revision B).

5.3 Commit
----------

Release 1.0 is the last commit on main at hand-off, whose message begins
"Release 1.0". Its layout inputs are those of commit f205ce5; the commits
after f205ce5 change documents and the CI entry script only.

A clean checkout of f205ce5 ran ``make signoff`` end to end (build folder
empty at the start, 8 threads on cores 0 to 7). It laid out revision A from
its RTL, made revision B by the ECO stage, wrote the hand-off views of both,
and ran both sign-off runs and the project's own scripts:

- revision A: SIGNOFF OPEN with 23 passed, open only on the listed rows, and
  the same figures as the README (setup +14.7 ps and hold +4.4 ps at their
  worst corners, power 105.33 mW);
- revision B: SIGNOFF OPEN with 24 passed (frozen among them), open only on
  the listed rows, setup +15.6 ps and hold +4.4 ps, 27 changed cells, and its
  routed netlist proved equivalent to its RTL, as was revision A's;
- every hand-off view of both revisions (database, DEF, LEF, netlist,
  Liberty, SPEF and SDC) is byte for byte that of the checkout of 1fd2abb,
  and the GDS files compare equal with strmcmp (their headers carry a date).

``runs/release.rst`` records that run in full.
