=====================================================
Run: release, a clean checkout's make signoff and the
release runs of sign-off
=====================================================

A clean checkout of commit f205ce5 into an empty folder outside the
repository's own, with an empty build folder, ran ``make signoff`` with 8
threads on cores 0 to 7. It took 89 minutes 41 seconds and ended with exit
status 0. The steps and what they printed:

================================ ==============================================
Step                             Result
================================ ==============================================
Layout of revision A             synthesis 55,118 cells, met by 3 ps in its
                                 estimate; every stage ran from an empty folder
ECO of revision B                27 cells added, 0 removed, moved or resized
Hand-off views                   both revisions, every view
Sign-off, revision A             SIGNOFF OPEN, 23 passed; open: bench,
                                 coverage, mutants, gatesim, goals
Scan shift, revision A           SCAN-SHIFT PASS: 16 chains, 716 shifts
Four-state reset, revision A     RESET-X PASS on the netlist and the RTL
Targets, revision A              6 passed, 0 failed
Equivalence, revision A routed   EQUIVALENT
Sign-off, revision B             SIGNOFF OPEN, 24 passed (frozen among them);
                                 open: bench, coverage, mutants, gatesim, goals
Changed cells, revision B        ECO-COUNT PASS: 27 cells changed, within the
                                 budget of 400
Equivalence, revision B routed   EQUIVALENT
Scan shift, revision B           SCAN-SHIFT PASS: 16 chains, 717 shifts
Negative ECO checks              the count failed at 401 cells, and the patch
                                 stopped on the undecided select, as expected
================================ ==============================================

Each open row is one that ``signoff/pending`` lists, and each comes from the
latency run (37 primitives over 16 cycles to their first entry, worst 45).
The lock check was not applicable there, since the checkout had no locked
limits beside it; run in the repository, it passed for both configurations.
The figures that sign-off printed:

::

   wakatipu_tlr:   setup_slack_ns=0.014721 hold_slack_ns=0.004391
                   power_mw=105.33 synth_cells=55106 die_area_um2=50532
                   tile_rate_per_lane=0.93296
   wakatipu_tlr_b: setup_slack_ns=0.015615 hold_slack_ns=0.004385
                   power_mw=105.33 eco_changed_cells=27 die_area_um2=50532
                   tile_rate_per_lane=0.93296

They are those of ``runs/signoff.csv`` (final_a2 and final_b2, commit ca59b40),
and the record check of both runs passed. Against an earlier clean checkout
of 1fd2abb, every hand-off view of both revisions (database, DEF, LEF,
netlist, Liberty, SPEF and SDC) was equal byte for byte (SHA-1), and the GDS
files of both revisions compared equal with strmcmp; their bytes differ only
where the stream carries a date.

The same make signoff on the checkout of 1fd2abb had found R3-9 of the design
review: revision B's sign-off run had no design description or reference
netlist (every check failed), and its equivalence step handed revision B's
file list to revision A's synthesis. Commit f205ce5 fixes both.

Release runs
============

``signoff run CONFIG --release`` was run on each revision, with 6 threads on
cores 8 to 14: revision A on the checkout of 1fd2abb after its make signoff
(47 minutes), and revision B on the same checkout brought to f205ce5 after
``make revb-src revb-synth`` (49 minutes). No layout input differs between the
two commits.

::

   SIGNOFF FAIL wakatipu_tlr (not signed off): 23 passed; failed: bench,
   coverage, mutants, gatesim, goals; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF FAIL wakatipu_tlr_b (not signed off): 24 passed; failed: bench,
   coverage, mutants, gatesim, goals; not applicable: lock, antenna, rebuilt,
   levels, faults

The release bar fails only on the listed miss: the failed rows are the open
rows above, and the record check passed in both (19 of 19 and 20 of 20).
