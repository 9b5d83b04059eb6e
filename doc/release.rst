================================
Wakatipu-TLR Release 1.0 Notes
================================

1. Contents
===========

Release 1.0 delivers both revisions of Wakatipu-TLR as routed databases and
GDS, each with its hand-off views, from the commit named in section 3. A clean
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

2. Status
=========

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

RELEASE_RESULTS

3. Commit
=========

Release 1.0 is the commit that adds this section's final line to the
repository history, and whose ``make signoff`` on a clean checkout rebuilds
both revisions to the figures of the README.

RELEASE_COMMIT
