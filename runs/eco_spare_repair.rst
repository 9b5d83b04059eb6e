========================================================
Run: spare hold repair and setup stop of the ECO stage
========================================================

On release 1.2's layout the ECO stage met both routed margins after the
patch, so its spare hold repair had never run and its setup stop had never
been seen. Two cases now drive it on revision A's routed database of release
1.2, each with a constraint file of its own that the stage reads after the
function mode constraints (ECO_EXTRA_SDC, specification section 14.3). The
stage is that of commit aa7c158, and the cases and their checks are those of
commit 46db5ed. Every run used one thread.

1. Hold case
============

tests/cases/eco_hold_short.sdc asks for at least 25 ps from ``t1_discard``
to ``t2_discard``, through the patch's copy of the D logic of ``t2_discard``
(one spare inverter between two spare registers of cluster 6). After the
patch was routed, that end fell under the 5 ps hold margin at the fast
corner, and the stage took the cluster's delay cell for it. Lines of the
stage's log (build/checks/negative/eco_hold/logs/eco.log)::

    Routed hold: -2.13 ps
    spare_06_reg1/D (SDFHx1_ASAP7_75t_R)  253.41  251.28   -2.13 (VIOLATED)
    Spare for hold at spare_06_reg1/D: spare_06_delay0
    Spares taken for hold: 1
    Cells added, removed, moved or resized: 0
    Routed hold after the spare delay cells: 7.78 ps
    Nets rerouted: 85, their wire 678.0 um before and 1640.0 um after (+962.0 um)
    ECO stage complete

The delay cell (HB1xp67) sits 1.9 um from the register in the same row. The
router ended with no violation after both routes. Slack of the stage's
extracted view, in ps, with the end's own slack at each corner read from
the same extraction by a separate timing run:

================================== ============== ==============
Slack                              Before repair  After repair
================================== ============== ==============
Hold at t2_discard, FF             -2.13          +10.92
Hold at t2_discard, SS             +32.90         +62.11
Setup at t2_discard, SS            +691.52        +659.76
Worst hold of the design           -2.13          +7.78
Worst setup of the design          +25.65         +25.65
================================== ============== ==============

The worst hold after the repair is the band input cap_data[106], as in
revision B itself. Sign-off's frozen check on the case's DEF
(``signoff run signoff/wakatipu_tlr_b.toml --only frozen`` with revb_def
set to it, build/checks/negative/eco_hold/frozen) passed 10 of 10 items:
ports, pins, pin order, outline, placement, clock tree and base layers with
0 changes, and M8, V8 and M9 unchanged. Its figures are the same as for
revision B but for one rerouted net:

================ ============ ==========
Figure           Revision B   Hold case
================ ============ ==========
cells_added      1            1
cells_moved      0            0
cells_resized    0            0
cells_removed    0            0
nets_rerouted    86           87
================ ============ ==========

The one added cell is the spare high tie spare_17_tiehi0, which has no pin
connected in revision A and drives the tile test's discard input in both
layouts (run record release_1_2, section 3). The delay cell's input is on
its cluster's low tie in revision A, so both netlists that the check reads
hold it.

2. Setup case
=============

tests/cases/eco_setup_tight.sdc holds the path through the patch's CONFIG
revision OR2 to at most 500 ps. Without it, that path into
``u_regs.ack_rdata[16]`` meets setup by +373.70 ps at SS. Hold stayed over
its margin, so the stage took no delay cell and stopped
(build/checks/negative/eco_setup)::

    Routed setup: -35.30 ps
    Routed hold: 7.78 ps
    Under the margin: setup u_regs.ack_rdata[16]$_DFFE_PP_/D -35.30 ps
    Error: eco_revision_b.tcl, 373 routed slack under the margins (setup -35.30 ps, hold 7.78 ps): setup u_regs.ack_rdata[16]$_DFFE_PP_/D -35.30 ps

Before this change the stop gave only the two worst slacks. It now lists
up to five ends under each margin with their slack, in the log and in the
error itself.

3. Revision B unchanged
=======================

``make revb-eco revb-gds`` with revision A's routed database of release 1.2
was run after the change and compared with a build of revision B from the
same database by the unchanged stage of commit e52a649. The DEF, the routed netlist, the
SDC and the spare register list are identical byte for byte. The GDS files
differ only in the 409 date records of the library and its structures, and
strmcmp found no difference. The SPEF files differ only in their date line.
The log's spare, tie, reroute and slack lines are equal, among them
``Spares taken: 29``, ``Tied to 1: _068320_ A2 B2``, ``Nets rerouted: 84``,
``Final setup slack: 25.65 ps`` and ``Final hold slack: 7.78 ps``, as in
release 1.2. Sign-off's frozen check of this build passed 10 of 10 items.

4. Checks on bad inputs
=======================

- ``make check-negative-eco-hold`` in a scratch copy of the tree whose stage
  skips the hold repair failed: the stage stopped with "routed slack under
  the margins (setup 25.65 ps, hold -2.13 ps): hold spare_06_reg1/D
  -2.13 ps", and the check printed "the patch stopped on the hold case".
- ``make check-negative-eco-setup`` with a constraint of 800 ps on the same
  path, which it meets, failed: the stage ran to the end, and the check
  printed "the patch ran to the end with the setup case".

Both checks name the patch's nets as the stage makes them. If those names
change, the hold case misses nothing and the setup case completes, so each
check then fails.

5. Not done
===========

- The repair puts one spare on each missed end and does not estimate its
  delay before routing. A miss deeper than one delay cell gives (13 ps at FF
  here) stops the stage. No such case was run.
- No spare repairs setup.
- Sign-off's slack check was not run on the hold case's layout, whose
  constraint is the case's own. Its timing is the stage's view on
  sign-off's extraction.
- The new checks were run alone, not in a whole ``make signoff``.
