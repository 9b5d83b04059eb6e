================================================================
Run: release 1.4, revision C and the clear at the end of a clear
================================================================

Release 1.3 listed a bug found by reading (design review R4-10): in
revisions A and B a CLEAR that the core performs in the end cycle of a clear
keeps the register unit's request set, and the walker then waits in its clear
state until a core reset. This release states the outcome of a CLEAR in every
cycle of a clear (specification 6.5), adds a testbench run that shows the hang
on revisions A and B, and makes revision C, which mends it, as a second
metal-only ECO on revision B's routed database. The RTL of revision A, revision
B's patch and the layouts of revisions A and B are those of release 1.3.
Measurements of this record were made at commits 17f2407 (revision C's
layout) to b4e563b, with four threads for the testbench runs and eight for
c_phys (build/signoff/measure, measure_b, measure_c, gates, gates_b, gates_c,
c_phys, c_func, c_faults and erratum).

1. Cause and fix
================

The request register of the register unit tested the CLEAR write before the
done flag of the table. A CLEAR performed in the end cycle E, the cycle in
which ``clear_done`` is high, therefore set the request again as the clear
ended, and nothing lowered it afterwards: the walker leaves its clear state
only once the request is low, and the table raises ``clear_done`` only at the
end of a clear that the walker starts. A CLEAR performed in any earlier cycle
of the clear finds the request set already and is merged, and one performed
after E starts a new clear, so E is the only cycle that hangs.

Revision C's patch (``eco/revision_c.patch``, applied after revision B's) tests
``clear_done`` first, so that the request falls at the end of every clear, and
sets CONFIG[17], so that software can tell revision C from revisions A and B.
In gates the request's new next state is its old one ANDed with the done
register's inverted output, which the kit's scan flop gives directly. No
register is added.

2. Testbench files changed
==========================

The testbench files that changed are listed below. The other eleven runs, their
cases and the figures they print are unchanged (bench_cycles 5131,
tiles_per_cycle 7.4637 and first entry 45 on all three revisions).

=================================== ==================================================
File                                Change and reason
=================================== ==================================================
design.json                         New run ``+test=clear_end``, after the eleven
                                    others
tb/tlr_test.sv                      CONFIG[17] accepted as the revision C flag, only
                                    with bit 16, bits 31:18 held at zero (the
                                    release 1.3 bench failed every run of revision C
                                    on CONFIG 0x0003_8008). The clear_end run: sweep,
                                    queued, STATUS, core reset and hresetn points
                                    (specification 6.6), each wait ended by a
                                    watchdog that names the point. Once a CLEAR in
                                    E has been merged, CONFIG must mark revision C
tb/tlr_access_check.sv              Keeps every edge at which all eight banks were
                                    written, around core resets too, for the
                                    clear_end run
tb/tlr_ref_model.sv                 ``revision_c`` flag and ``fill_words``, which sets
                                    the table word by word from the checked clears
scripts/drop_runs.py                Design descriptions without the latency run,
                                    and for revisions A and B without the clear-end
                                    run, for the measurement targets
=================================== ==================================================

Each check of the new run was seen to fail on a bad input in a scratch copy of
the bench (a new clear expected with the old value, a CLEAR_VALUE window one
cycle late, CLEAR_BUSY expected 0 in E, IDLE expected 3, a core reset allowed
one word fewer, the sweep asking four phases a cycle, and more). The CONFIG
check of the run was seen to fail on revision C with CONFIG[17] cleared
(``CONFIG must mark revision C, it reads 00018008``) before it was committed.

3. The clear-end run on each revision
=====================================

The run fails on revisions A and B by its watchdog, at the first sweep point
that performs the CLEAR in E, and passes on revision C. The first failure line
on both is::

    ERROR at 4227.050 ns (cycle 4650): clear_end: CLEAR performed at E+0
    (issued at 2392.050 ns, point 1): CLEAR_BUSY still 1 and IDLE 0 with no
    clear after 2002 cycles

On revision C the run prints (sign-off run c_func)::

    clear_end: 20 sweep points, CLEAR performed at E-2 5 from 4 phases, E-1 6 from
      4 phases, E+0 8 from 4 phases, E+1 3 from 2 phases, E+2 4 from 3 phases
    clear_end: CLEAR performed at E+0, 8 merged, 0 new clears
    clear_end: CLEAR performed at E+0 or E+1, 1 merged, 0 new clears
    clear_end: CLEAR performed at E+1, 0 merged, 1 new clears
    clear_end: STATUS read in E-2 to E+2 alone 1, 1, 3, 1 and 0 times
    clear_end: core reset, new clear stopped before word 0, after it and later 2, 2 and 4 times
    clear_end: hresetn, CLEAR performed 7 times and dropped 1
    clear_end: 172 primitives, 6691 entries, 88 end markers, 95904 cycles

``make erratum-runs`` runs the clear-end run alone on the RTL and on the
synthesized and routed netlists of each revision, each netlist from three
random starts and all ones, and checks the outcome (build/signoff/erratum,
commit b4e563b with the check of ade66a0). The table below lists it.

========== ============================== ================================ ================================
Revision   RTL                            Synthesized netlist              Routed netlist
========== ============================== ================================ ================================
A          Fails at cycle 4650, E+0 hang  Fails from all four starts, the  Fails from all four starts, the
                                          same line                        same line
B          Fails at cycle 4650, E+0 hang  Fails from all four starts, the  Fails from all four starts, the
                                          same line                        same line
C          Passes                         Passes from all four starts      Passes from all four starts
========== ============================== ================================ ================================

The check (``scripts/erratum_outcome.py``) first looked for the word
watchdog, which the run's message does not contain, and would have failed
revisions A and B; it now requires the hang at E+0 and no clear after it. It
was seen to fail when revision A is expected to pass (``ERRATUM FAIL: 3
unexpected outcomes``).

4. Revision C's layout
======================

The ECO stage read revision B's routed database and took two of revision A's
spares, none of the 29 that revision B took. Its log::

    Spares: 1031 free
    Spare for eco_clear_end (AND2x2_ASAP7_75t_R): spare_06_and20 (AND2x2_ASAP7_75t_R),
      12.6 um away, 20 free within reach, 11 more as complement and inverter
    Spare for eco_config_revision_c (OR2x2_ASAP7_75t_R): spare_00_or21 (OR2x2_ASAP7_75t_R),
      16.1 um away, 18 free within reach, 8 more as complement and inverter
    Cells added, removed, moved or resized: 0
    Routed setup: 25.65 ps
    Routed hold: 7.78 ps
    Nets rerouted: 10, their wire 76.3 um before and 129.9 um after (+53.5 um)

The checks of the layout are listed below.

=============================== ==================================================
Check                           Result
=============================== ==================================================
Cell count against revision A   ECO-COUNT PASS: 0 cells changed (``make
                                revc-count``)
Equivalence with revision C's   EQUIVALENT (exit 0), the spare registers of
RTL                             revision B named as synthesis names them
                                (``make revc-equiv``)
Sign-off's frozen check         10 of 10 items, 0 changes on ports, pins, pin
against revision A              order, outline, placement, clock tree, base
                                layers, M8, V8 and M9
Changed-cell goal               cells_added 1, the others 0: the spare high tie
                                spare_17_tiehi0, unconnected in revision A and
                                driving the tile test's discard input since
                                revision B, as in revision B's runs; 91 nets
                                rerouted against revision A
Scan shift                      SCAN-SHIFT PASS: 16 chains, 723 shifts
Masks against revision B        V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
Masks against revision A        V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
Spare inventory                 53 clusters, 1,060 spares, 31 taken (29 by B,
                                AND2x2 and OR2x2 by C)
=============================== ==================================================

5. Faults of the fix
====================

Ten faults of the fix's logic are planted in revision C's sign-off, each a
patch on the patched copy: the request's priority reversed (revision B's
order), the done term stuck at 0, stuck at 1 and inverted, the CLEAR write
term stuck at 0 and at 1, the request register holding its complement,
CONFIG[17] cleared and inverted, and read data bit 17 stuck at 1 on every
read. The first faults run (c_func) caught 8 of 10: the two CONFIG faults
made revision C read as revision B, which the bench accepted. The clear-end
run then gained its CONFIG check, and the second run (c_faults) caught 10 of
10, each by ``bench:run/test=clear_end``. The reversed priority is caught by
the same watchdog line as revisions A and B.

6. Coverage, mutants and gate-level simulation
==============================================

Each revision was measured on every run but the latency run, and revisions A
and B also without the clear-end run, which fails on them. The figures of A
and B are those of release 1.3.

============================== ================== ================== ==================
Figure                         Revision A         Revision B         Revision C
============================== ================== ================== ==================
Runs measured                  10                 10                 11
Line coverage                  99.455%            99.457%            99.457%
Branch coverage                98.556%            98.535%            98.535%
Mutants caught                 30 of 30           30 of 30           30 of 30
Control mutants caught         20 of 20           20 of 20           20 of 20
Gate-level items passed        20 of 20           20 of 20           22 of 22
============================== ================== ================== ==================

Every line and branch that revision C's patch adds or changes is covered; the
four lines left uncovered are the walker's, as in revision B. Revision B's
control mutant 95, undecided in two measurements of release 1.3, was proved
equivalent in this measurement.

7. Revision C beside revisions A and B
======================================

The figures below come from sign-off run c_phys (timing, layout) and c_func
(power and IR drop) of revision C, and from the release runs of release 1.3
for revisions A and B, whose layouts this release rebuilds unchanged.

================================ ================ ================ ================ ================
Figure                           Release 1.0, B   Revision A       Revision B       Revision C
================================ ================ ================ ================ ================
Setup, func, SS                  +15.6 ps         +24.4 ps         +24.2 ps         +23.6 ps
Setup, func, TT and FF           +98.7, +148.9    +120.0, +154.9   +119.0, +154.2   +118.1, +154.2
Setup, shift, SS, TT, FF         +4,276.4,        +4,285.2,        +4,285.2,        +4,284.6,
                                 +4,400.3,        +4,407.7,        +4,406.8,        +4,405.9,
                                 +4,472.5         +4,474.4         +4,473.7         +4,473.7
Hold, SS, TT, FF                 +18.5, +8.2,     +21.5, +15.0,    +21.3, +15.0,    +20.8, +15.0,
                                 +4.4             +7.6             +6.9             +6.9
Hold buffers                     not counted      1,109            none added       none added
Power on the workload            105.33 mW        105.01 mW        105.01 mW        105.01 mW
IR drop                          not in record    0.74%            0.74%            0.74%
================================ ================ ================ ================ ================

Every figure of revision C is at or above release 1.0's, so no spare repair
was needed. Setup at SS is 0.6 ps under revision B's, on the west band input
prim_data[198], which the patch does not touch: the routes of the ten rerouted
nets moved neighbouring wires. Hold at SS is 0.5 ps under revision B's on
prim_data[359].

8. Review
=========

The fix and the specification were given to a reviewer who had not seen them.
Its findings, and the tests or documents that cover each, are section 5 of the
design review. Two of them are behaviours of every revision that the
specification now states rather than changes (records taken while a clear
waits, and the end marker held by a running clear under back-pressure).

9. Release runs
===============

A clean checkout of commit ade66a0 (outside the repository's folder, beside a
copy of the locked files so that the lock check compares them) ran ``make
signoff SIGNOFF_FLAGS=--record`` with an empty environment: exit 0 after
196 minutes. It laid out revision A from its RTL, made revisions B and C by
their ECO stages, wrote the hand-off views of all three and ran the three
sign-off runs below, which are the release runs, with the project's own
checks after each.

========== ============================== ==========================================
Revision   Verdict                        Rows
========== ============================== ==========================================
A          SIGNOFF OPEN, 24 passed        open: bench, coverage, mutants, gatesim,
           (release_1_4)                  goals; not applicable: frozen, antenna,
                                          rebuilt, levels, record
B          SIGNOFF OPEN, 25 passed        open: bench, coverage, mutants, gatesim,
           (release_1_4_b)                goals; not applicable: antenna, rebuilt,
                                          levels, record
C          SIGNOFF OPEN, 25 passed        open: bench, coverage, mutants, gatesim,
           (release_1_4_c)                goals; not applicable: antenna, rebuilt,
                                          levels, record
========== ============================== ==========================================

The open rows are those of ``signoff/pending``: the latency run and the goal
on the first entry on every revision, and the clear-end run on revisions A
and B. Faults passed on each (5 of 5, 23 of 23, 10 of 10). Every slack, power
and IR figure of revisions A and B equals release 1.3's, and revision C's
equal those of section 7. The routed DEF and netlist of revisions A and B are
byte-identical to release 1.3's (DEF sha256 7b2ff38d and 222dc1ee), and
revision C's to the build of section 4 (b04ad1d5). The record check added
revision C's 18 figures to ``runs/signoff.csv`` and left those of A and B
unchanged.

The project's own checks of the run gave the lines below::

    ECO-COUNT PASS: 0 cells changed, within the budget of 400      (B and C)
    Verdict: EQUIVALENT (exit 0)                                    (A, B and C)
    SCAN-SHIFT PASS: 16 chains, 723 shifts                          (A, B and C)
    Spare inventory: 53 clusters, 1060 spares, 31 taken             (C)
    MASKS metal-only: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6        (C against B)
    MASKS metal-only: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (C against A)
    ERRATUM PASS: the clear-end run fails on each revision named fail and
    passes on each named pass

The targets check passed 6 of 6 on each revision, and every check on a bad
input failed as expected. CI (``.ci/run`` on a clean clone of d99fb47 with an
empty environment and HOME) passed 3 of 3 in 654 s.

A first start of this run, at f460b8d, was stopped by hand after ten minutes
in synthesis, because the erratum check of that commit looked for a word that
the run does not print (section 3).

10. Not done
============

- The endmarker run does not start a clear under back-pressure (design review
  R5-6); the delay was seen only in the reviewer's own bench.
- No core reset point of the clear-end run ended its CLEAR with ERROR; the
  bench accepts it, but it did not occur.
- The bench's 100 ps window around a core clock edge, within which it accepts
  either cycle for an access, is an allowance of the testbench, not a figure
  of the specification.
- Metastability of the synchronizers is not simulated, and scan and test mode
  were not simulated against the clear.
- The design description holds twelve runs, the most that sign-off takes, so
  a further run needs one of the others merged into it.
