========================================================
Run: release 1.3, verification closure of both revisions
========================================================

Release 1.2 left five drawn mutants alive when measured without the latency
run, had never measured revision B's coverage and mutants, and had never run
the ECO stage's spare hold repair on a real miss. This release closes those
gaps in the testbench and the checks. The RTL, revision B's patch, the mutant
draw (default seed, 30 and 20), the flow and both layouts are those of release
1.2; only the testbench, the macro simulation models, the cases and the
checks changed. Measurements of this record are at commit 067cd8d and later
(the bench and models of the merge aa7736d), in build/signoff/measure,
measure_b, gates and gates_b, each with four threads.

1. Bench files changed
======================

Every file of the testbench, its data and its simulation models that changed
is listed below.

=================================== ==================================================
File                                Change and reason
=================================== ==================================================
tb/tlr_ref_model.sv                 Cycle model of the descent, the tile tester and
                                    T1 (``predict_timing``): the first entry, last
                                    entry and end of work of each primitive on an
                                    idle tiler, from the rules of specification 4.3
tb/tlr_tb_pkg.sv                    Predicted cycles kept with each primitive; the
                                    search timing check (``tlr_search_timing``),
                                    which times each primitive captured on a tiler
                                    known idle and fails a run that times none
tb/tlr_access_check.sv (new)        Checks of every depth-bank and queue-macro access
                                    and every skid slot clock edge against the
                                    model's access sequence (specification 6.3,
                                    6.4, 7.4, 8.2)
tb/tlr_test.sv                      Hooks of both checks; a ``timed`` command for case
                                    files; a search probe in runs that time no
                                    primitive of their own; the discard run ends
                                    with the new tile-position case file
models/tlr_probe_pkg.sv (new)       Access log that the models write and the bench
                                    reads, since the bench may not name the design's
                                    instances
models/ICGx1_ASAP7_75t_R.sv (new)   Model of the kit clock-gate cell, with the
                                    cell's function, that logs the skid slots'
                                    gated edges
models/fakeram_256x128.sv,          Each access logged; behaviour unchanged
models/fakeram7_64x256.sv
tests/cases/search_timing.txt (new) Slivers down a tile-column gap in three vertex
                                    rotations, and the foreign-diagonal
                                    acute-vertex case at each tiler ID
tests/cases/discard_tiles.txt (new) A discard draw, then an opaque one, in front of a
                                    probe over all 32 tiles of eight banks, so that
                                    every tile position of a group meets the zmax
                                    gate of revision B
design.json, signoff common         The new bench file; the probe package ahead of
configuration, scripts/checks.mk    each macro model; the clock-gate model under
                                    ``[sim]``
=================================== ==================================================

The locked case files and every existing run, case and check are unchanged.
The run list stays at 11 runs. In the release runs sign-off's bench check
took 52 s for revision A and 55 s for B, about 4 s of it simulation.

The figures that sign-off reads from the bench are unchanged in both
revisions: ``first_entry_cycles 45`` in the latency run, which still fails on
its own limit of 16 cycles (37 primitives over it), and ``lanes 8``,
``tiles_per_cycle 7.4637`` and ``cycles 5131`` in the workload run.

2. The five survivors of revision A
===================================

The search timing check predicts each cycle of the descent on an idle tiler
and compares the first and last entry of every such primitive exactly. In the
release bench it timed 190 primitives in the latency run, 26 in the cases
run, 22 in the discard run and at least one in each other run, with no
difference. The access checks compare every enable of the 12 macros and every
gated edge of the 4 skid slots with the model's sequence.

Each survivor was applied by hand to a copy of the RTL (the patches in
tests/faults) and run through sign-off's bench. The lines below are the
first failures. For mutants 12 and 16 the copy was built with ``SYNTHESIS``
defined, as the mutants see the RTL, because the RTL's assertions otherwise
stop the runs first.

====== ================================= ===================================================
Mutant Check                             Seen failure
====== ================================= ===================================================
3      Search timing (workload, latency,  last entry of primitive 0 107 cycles after its
       backpressure, ahb, cases)          capture, the descent gives 104 (84 groups, 5 table
                                          holds)
6      Search timing, access (cases,      first entry of primitive 38 38 cycles after its
       backpressure, ahb)                 capture, the descent gives 30
20     Search timing (latency,            first entry of primitive 40 30 cycles after its
       backpressure, ahb, cases)          capture, the descent gives 23
12     Access (all 11 runs)               skid slot 1 clock rose at 0.909 ns, not with a
                                          rising core clock edge at 0.454 ns
16     Access (all 11 runs)               depth bank 2 read word 0 at cycle 16, and no
                                          group wrote it back two cycles later
====== ================================= ===================================================

The five patches are also faults of revision A's sign-off, which plants each
in a copy of the project and requires the named run to fail (5 of 5 caught,
384 s). The access checks were also seen to fail on bad model copies (a depth
macro and the queue macros enabled in an idle cycle, a slot gate opened in an
idle cycle, and the clock-gate model left out), and the search timing check
on a model with D set to 16 (24 differences in the latency run) and on a run
that timed no primitive (run record bench_access_checks and the search
timing commits).

The measurement without the latency run (``make measure-function``):

============================== ================== ==================
Figure                         Release 1.2        Release 1.3
============================== ================== ==================
Mutants caught, all            25 of 30           30 of 30
Mutants caught, control        20 of 20           20 of 20
Proved equivalent              1 and 2            1 and 2
Survivors                      3, 6, 12, 16, 20   none
Line coverage                  99.455%            99.455%
Branch coverage                98.556%            98.556%
============================== ================== ==================

Mutants 15 and 90 are caught as hangs (a run that reaches its watchdog),
where release 1.2's measurement had 9, 15 and 100. Such runs lie near the
simulator's time limit, so their verdict can move between hung and failed.

3. Revision B
=============

``make measure-function-b`` measures revision B's RTL, the patched copy, with
every run but the latency run. Sign-off's draw on it lands outside the patch,
so 23 mutants of the patch's logic are planted by hand as faults of revision
B's sign-off (tests/faults/revb_*.patch, applied to the patched copy), each of
which the discard run must fail:

============================================== =========================================
Faults                                         First failure in the discard run
============================================== =========================================
grp_discard stuck at 0 and at 1, and loaded    entry mismatch (primitive 1 or 0)
from the quad's or the other slot
t1_discard and t2_discard stuck at 0 and at 1  entry mismatch (primitive 1 or 0)
lower_zmax's !t2_discard term dropped or       entry mismatch (primitive 114, 2, 0, 0)
inverted, in tile 0 and the last tile
Forwarded source swapped; a discard group in   entry mismatch (primitives 19 and 22)
T3 taken from the last-written register
In-flight test missing a discard group in T1   table assertions in_t2_agrees and
or T2; the compare against T1 stuck at 0       in_t3_agrees; without assertions, entry
                                               mismatch or entry spacing (3 cycles apart,
                                               expected 2)
CONFIG[16] read as 0                           entry mismatch (primitive 1)
Held bounds and held_covered of the depth      entry mismatch (primitives 1, 17, 2)
range and tile test
============================================== =========================================

Sign-off's faults check of revision B passed 23 of 23 in 680 s. Two
mutants of the patched lines are not planted, because they change no output:
the held zmax forced to 0 for a discard primitive (lower_zmax never reads it)
and held_covered without its outside term (only survivors use the flag); each
ran through the 10 runs without a failure. Before the new case file, the
dropped zmax gate in tiles 0 and 2 was caught only by the mixed traffic of
the discard run; the case file now catches it in each of the eight tile
positions alone (seen with the gate dropped in each tile in turn).

============================== ================== ==================
Figure                         Revision A         Revision B
============================== ================== ==================
Mutants caught, all            30 of 30           30 of 30
Mutants caught, control        20 of 20           20 of 20
Faults caught                  5 of 5             23 of 23
Line coverage                  99.455%            99.457%
Branch coverage                98.556%            98.535%
============================== ================== ==================

Every line that the patch adds or changes is covered (grp_discard 24,204
hits, t1_discard 25,584, t2_discard 25,582, the held bounds and held_covered
204,704 each, the CONFIG[16] read 14,718). The lower_zmax assignment, the port
declarations and the connections of the top are no line or branch points; the
four zmax-gate faults exercise the first. The uncovered points are the four
unused case items of the walker's level steps, as in revision A.

Revision B's control mutant 95 (``slot_state[0] == SLOT_ACTIVE`` stuck at 0
in descent_empty) was left undecided by sign-off's proof in two measurements
made while the machine was fully loaded, and proved equivalent in the third,
the one above, as it is on revision A's same line. Three runs of the
equivalence checker on a synthesized copy of the mutant, in reset mode (900 s
and 2,400 s) and in the replace mode of the project's equivalence job
(900 s), gave no answer. By reading, an active slot with children left always
has a level-1 cell in the level-1 test or queue, so no input reaches the
difference.

4. Gate-level simulation
========================

Sign-off's gate simulation on the synthesized and routed netlists of each
revision, every run but the latency run, from three random starts and all
ones (``make measure-gates``, ``make measure-gates-b``), with the release
bench and the project's model of the clock-gate cell:

============================== ================== ==================
Figure                         Revision A         Revision B
============================== ================== ==================
Items passed                   20 of 20           20 of 20
Netlists                       synthesized and    synthesized and
                               routed             routed
Runs on each netlist           10, each from 4    10, each from 4
                               starts             starts
Check time, four threads       544 s              641 s
============================== ================== ==================

Sign-off notes that the clock-gate cell is simulated by the project's own
model. With release 1.2's bench, before the new checks, the same measurement
passed 20 of 20 in both revisions as well.

The discard run on revision B's routed netlist runs through the 29 spares
that the patch took, and the access checks read the same accesses on the
netlists as on the RTL.

5. The ECO stage's spare repair
===============================

Two committed cases drive revision B's ECO stage on revision A's routed
database (run record eco_spare_repair). With tests/cases/eco_hold_short.sdc
the patch misses hold at t2_discard by 2.13 ps at FF; the stage takes the
cluster's spare delay cell, routes again, and ends at +10.92 ps there and
+7.78 ps over the design, with no cell changed; sign-off's frozen check on
that DEF passes 10 of 10 on base layers. With
tests/cases/eco_setup_tight.sdc the patch misses setup at
u_regs.ack_rdata[16] by 35.30 ps, and the stage stops with an error that
names that end. Both are ``make signoff`` checks on bad inputs
(check-negative-eco-hold, check-negative-eco-setup), each seen to fail: the
hold case with the repair taken out of a scratch copy, and the setup case
with a constraint that the path meets.

6. Layouts
==========

Revision A was rebuilt from synthesis at commit e52a649 (release 1.2's flow
and RTL) at the start of this work, and revision B from it; these are release
1.2's layouts. The clean checkout of section 7 rebuilt both again from the
release's own commit. The routed DEF and netlist of each revision are
identical byte for byte to release 1.2's:

============================== ====================== ======================
File                           Revision A             Revision B
============================== ====================== ======================
6_final.def (sha256)           7b2ff38d...  equal     222dc1ee...  equal
6_final.v (sha256)             4f57b595...  equal     4c2a45bc...  equal
6_final.gds                    equal by strmcmp       equal by strmcmp
============================== ====================== ======================

The GDS files are not byte-identical, because the stream carries the date of
its writing in the library and each structure's header; strmcmp finds no
difference in their contents. The ECO stage's changes of this release (an
optional case constraint file, the cell comparison after the hold repair, and
the named ends of its stop) leave revision B's log lines as in release 1.2:
29 spares taken, 84 nets rerouted (+961.3 um), final setup +25.65 ps and hold
+7.78 ps in the stage's own view.

7. Sign-off
===========

A clean clone of commit aa7736d, whose bench, models, cases, checks and flow
are those of this record (the later commits change documents, the pending
rows' text and one make target's prerequisites only), ran ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, with the lock folder
beside it. Its two whole sign-off runs are the release runs of this record
(build/signoff/wakatipu_tlr and wakatipu_tlr_b of the clone); they wrote
runs/signoff.csv, which came out unchanged.

================================ =================================================
Step                             Result
================================ =================================================
Revision A, sign-off             SIGNOFF OPEN, 24 passed (faults among them, 5 of
                                 5), open on the listed latency rows only: bench,
                                 coverage, mutants, gatesim (20 of 22, the latency
                                 run on both netlists), goals
Revision A, own checks           scan shift 723 shifts, four-state reset on
                                 netlist and RTL, targets, equivalence
                                 EQUIVALENT
Revision B, sign-off             SIGNOFF OPEN, 25 passed (frozen and faults, 23
                                 of 23, among them), open on the same rows
Revision B, own checks           ECO count 0 changed, equivalence EQUIVALENT,
                                 scan shift 723 shifts, targets
Checks on bad inputs             cell count over budget, undecided zmax cut,
                                 missing AND4 and NAND4 spares, moved cell in
                                 the GDS: each failed as expected; the hold case
                                 mended on one spare (frozen check passed), the
                                 setup case stopped at u_regs.ack_rdata[16]; the
                                 metal-only control passed as M3 alone
Spare inventory, mask layers     29 of 1,060 spares taken; B differs from A in
                                 M2 to M7 and V1 to V6 only
Time and exit                    exit 0 after 7,826 s (2 h 10 min)
================================ =================================================

The slacks, power and IR drop of both runs equal release 1.2's (final_a and
final_b):

================================ ============================ ============================
Figure                           Revision A                   Revision B
================================ ============================ ============================
Setup, func, SS, TT, FF          +24.4, +120.0, +154.9 ps     +24.2, +119.0, +154.2 ps
Setup, shift, SS, TT, FF         +4,285.2, +4,407.7,          +4,285.2, +4,406.8,
                                 +4,474.4 ps                  +4,473.7 ps
Hold, SS, TT, FF                 +21.5, +15.0, +7.6 ps        +21.3, +15.0, +6.9 ps
Power on the workload            105.01 mW                    105.01 mW
IR drop                          0.74%                        0.74%
Placed cells                     67,625                       67,625 (cells_added 1, the
                                                              spare tie of release 1.2;
                                                              86 nets rerouted)
================================ ============================ ============================

Lines of revision A's run::

   OPEN  gatesim      20 of 22 items passed, 1713 s
           fail synth/test=latency: fails from seed1, seed2, seed3, ones: ...
           37 primitives over 16 cycles to their first entry, worst 45
           fail final/test=latency: fails from seed1, seed2, seed3, ones: ...
   PASS  faults       5 of 5 items passed, 187 s
   SIGNOFF OPEN wakatipu_tlr (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim, goals

and of revision B's::

   PASS  faults       23 of 23 items passed, 365 s
   SIGNOFF OPEN wakatipu_tlr_b (not signed off): 25 passed; open: bench,
   coverage, mutants, gatesim, goals

Continuous integration (``.ci/run`` on a clean clone of 45ea3ee, empty
environment and HOME, seven cores) passed 3 of 3 in 680 s.

8. Not done and weaknesses
==========================

- The latency run still fails on its own limit, so sign-off's coverage,
  mutants and gatesim checks stay pending in both revisions; the figures above
  are measured without it.
- A CLEAR written in the cycle in which a clear ends keeps the request high,
  and the walker then waits in its clear state with CLEAR_BUSY set until a
  core reset. This was found by reading the walker and the register unit
  during the access checks' work, and was not simulated. It is on the pending
  list and in the README.
- The search timing model covers LANES 8, the built lane count, only. The
  workload, resets and random runs time one primitive each, because their
  other primitives are sent back to back or under back-pressure. That a
  primitive behind another leaves the timed cycles unchanged is stated in
  specification 4.3 and held in the workload run, not proved.
- The access checks do not check the exact cycle of a queue read against the
  walker's take, and check clear values within 64 cycles of the register
  write. After a CLEAR merged into a running clear, the model's picture of
  the table is not used again.
- Three forwarding faults of revision B are caught by the table's RTL
  assertions first in sign-off's faults check; without assertions the bench
  catches them as well (section 3).
- The spare hold repair takes one spare a missed end and does not estimate
  its delay; a miss deeper than one delay cell was not tried. No spare repairs
  setup.
