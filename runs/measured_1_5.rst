==========================================================================
Run: sign-off with narrowed gate-level rows and every level's measurements
==========================================================================

This record covers the change of commit d44d137 and the clean-checkout ``make
signoff`` of that commit, which is the run that the README's figures name
(run measured_1_5, with measured_1_5_b, _c and _fast for revisions B
and C and the 1.2 GHz grade). No RTL, constraint, flow setting or layout
changed: the layouts are those of release 1.5.

1. What changed
===============

============================== ================================================
File                           Change
============================== ================================================
``signoff/pending``            Each level's gate-level row is keyed on its
                               failing items alone: ``*/test=latency`` on every
                               level, and ``*/test=clear_end`` as well on
                               revisions A and B. The coverage and mutant rows
                               stay whole-check, since those checks need every
                               run to pass; their reasons say that make signoff
                               measures them.
``ci.mk``                      ``measurements-function`` and
                               ``measurements-gates`` run the measure targets
                               of revisions A, B, C and the grade side by side,
                               each with four threads on cores of its own
                               (``scripts/run_measurements.sh``);
                               ``check-negative-measure`` runs revision A's
                               measurement on a bad input and must fail;
                               ``ci-measure`` runs the first and the negative
                               in ``make ci``.
``Makefile``                   ``make signoff`` runs coverage and mutants of
                               every level and the negative on the grade's
                               cores after its layout, and gate-level
                               simulation of every level after the sign-off
                               runs, and fails if any of them fails.
============================== ================================================

Each measurement is a sign-off run limited to its checks (``--only
coverage,mutants`` or ``--only gatesim``) under the level's limits, on a
design description without the runs that the pending rows name. Such a run
ends SIGNOFF PARTIAL (exit 0) when its checks pass and SIGNOFF FAIL (exit 1)
when one fails, as the two cases below show; the runner also fails a target
whose log holds no verdict line.

2. A narrowed row leaves another run's failure failing
======================================================

On a copy of the repository at f97bea5 with the pending rows of d44d137, the
1.2 GHz grade's synthesized netlist (built on this machine by ``make
fast-gds``; its routed DEF has the hash of release 1.5's, fa3279b7) was
damaged by swapping the inverter that drives ``bin_data[3]`` (instance
``_067447_``, INVx1) for a buffer (BUFx2), and ``signoff run
signoff/wakatipu_tlr_fast.toml --only gatesim -j 4`` was run on cores 0 to 3:

::

    FAIL  gatesim      11 of 24 items passed, 507 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL with 46 errors
                 in test workload, after: ERROR at 393.592 ns (cycle 473): entry mismatch in primitive 0
            ... (the same for the other ten runs on the synthesized netlist)
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: ... [open: fails on the
                 synthesized and routed netlists at 833 ps for the same figure as on the RTL, from every start]
    SIGNOFF FAIL wakatipu_tlr_fast (not signed off): 0 passed; failed: gatesim; ...

The two latency items (synthesized and routed) were listed as open under the
narrowed row, the eleven other runs on the damaged netlist failed, the eleven
on the routed netlist passed, and the run ended SIGNOFF FAIL with exit 1.
Under the whole-check row of release 1.5 the same run would have ended
SIGNOFF OPEN.

3. A measurement fails on a bad input
=====================================

``make check-negative-measure`` runs revision A's coverage and mutant
measurement on the AHB run alone. Its first run, on this machine's build
folder (cores 0 to 3):

::

    PASS  coverage     4 of 4 items passed, 28 s
    FAIL  mutants      1 of 2 items passed, 270 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL wakatipu_tlr_measure (not signed off): 1 passed; failed: mutants; ...

The target failed, as it must. Coverage passed on that one run: the AHB run
also tiles a scene, and reached 97.96% of lines and 94.95% of branches, so
the coverage limits alone do not show a bench cut down to that run; the
mutant limit does.

4. Clean-checkout make signoff
==============================

A clean checkout of d44d137, outside the repository's folder and beside a copy
of the locked files so that the lock check compares them, ran ``make signoff
SIGNOFF_FLAGS=--record`` with an empty environment on this machine (15 cores):
exit 0 after 137 minutes (20:14 to 22:31 UTC). Its parts, by the times of
their outputs:

============================================ ============ ======================
Part                                         Cores        Time (UTC)
============================================ ============ ======================
Revision A's layout (routed DEF)             0 to 7       20:14 to 20:20
The grade's layout and hand-off views        8 to 14      20:14 to 20:23
Coverage and mutants, A and B, then C and    8 to 11,     20:23 to 20:31
the grade                                    12 to 14
check-negative-measure                       8 to 11      20:31 to 20:35
The grade's sign-off and own checks          8 to 14      20:35 to 21:05
Revisions A, B and C: sign-off runs, ECO     0 to 7       20:35 to 22:22
stages, own checks, erratum runs
Gate-level simulation of the four levels     0 to 14      22:22 to 22:31
The grade's view check and its negative      0 to 7       22:31
============================================ ============ ======================

The sign-off runs:

========== ============================== ==========================================
Level      Verdict                        Rows
========== ============================== ==========================================
A          SIGNOFF OPEN, 24 passed        open: bench, coverage, mutants, gatesim
           (measured_1_5)                 (20 of 24 items; the latency and
                                          clear-end runs on both netlists), goals;
                                          not applicable: frozen, antenna, rebuilt,
                                          levels, record
B          SIGNOFF OPEN, 25 passed        open: as A (gatesim 20 of 24);
           (measured_1_5_b)               not applicable: antenna, rebuilt,
                                          levels, record
C          SIGNOFF OPEN, 25 passed        open: bench, coverage, mutants, gatesim
           (measured_1_5_c)               (22 of 24; the latency run on both
                                          netlists), goals; not applicable:
                                          antenna, rebuilt, levels, record
1.2 GHz    SIGNOFF OPEN, 25 passed        open: as C (gatesim 22 of 24)
grade      (measured_1_5_fast)
========== ============================== ==========================================

Every open item is one of the pending rows; the gate-level check of each
level judged every other run on both netlists and passed it. Faults passed 5
of 5, 23 of 23, 10 of 10 and 10 of 10. The routed DEF of revisions A, B and C
and of the grade are byte-identical to release 1.5's (sha256 7b2ff38d,
222dc1ee, b04ad1d5 and fa3279b7), and the record check left
``runs/signoff.csv`` unchanged, so every slack, power and IR figure equals
release 1.5's.

The measurements, each a sign-off run limited to its checks (build/signoff/
measure*, gates* and measure_logs/ of that checkout):

============ ============================== ===========================
Level        Coverage and mutants           Gate-level simulation
============ ============================== ===========================
A            99.455% of lines, 98.556% of   20 of 20 items (354 s)
             branches; 30 of 30, 20 of 20
B            99.457%, 98.535%; 30 of 30,    20 of 20 items (353 s)
             20 of 20
C            99.457%, 98.535%; 30 of 30,    22 of 22 items (462 s)
             20 of 20
1.2 GHz      99.457%, 98.535%; 30 of 30,    22 of 22 items (555 s)
grade        20 of 20, at 833 ps            at 833 ps
============ ============================== ===========================

``check-negative-measure`` failed as expected (mutants 25 of 30 on the AHB
run alone). The project's own checks gave the same results as release 1.5's
run::

    ECO-COUNT PASS: 0 cells changed, within the budget of 400      (B and C)
    equivalence of the routed netlist with its RTL: proved         (A, B, C, grade)
    SCAN-SHIFT PASS: 16 chains, 723 shifts                          (A, B, C, grade)
    Spare inventory: 53 clusters, 1060 spares, 31 taken             (C)
    MASKS metal-only: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6        (C against B)
    ERRATUM PASS: the clear-end run fails on each revision named fail and
    passes on each named pass
    LEF-PINS PASS                                                   (grade against A)

and every check on a bad input failed as expected. The run took 137 minutes,
with the measurements, against 210 for release 1.5's run, which was made on
another machine of the same kind.

CI (``.ci/run`` on a clean clone of d44d137, with an empty environment and
HOME and no locked files beside it) passed 4 of 4 in 715 s: function, flow,
checks, and measure, whose four coverage and mutant measurements ran side by
side in about 5 minutes and whose negative failed as expected (mutants 25 of
30). It passed 4 of 4 again in 638 s on b3b6f01, the commit of this record.

5. Not done
===========

- The damaged-netlist case of section 2 was run once by hand on a copy; it is
  not a target, since it needs a copy of the project with a built netlist.
- The coverage limits alone do not show a bench cut down to its AHB run
  (section 3); the mutant limits do.
- The measurements repeat the bench on the runs that pass, beside sign-off's
  own checks, which stand pending for coverage and mutants while the latency
  run fails. Gate-level simulation is now judged twice on each level: by
  sign-off's check with the narrowed rows and by the measurement.
