================================================
Run: revision B by ECO on revision A's database
================================================

Commit ca59b40 with the ECO stage of commit 883dcaa (make revb, 2 threads),
started from the routed database of closure_final, outputs in build/revb.
Whole sign-off run build/signoff/final_b2 with the configuration
signoff/wakatipu_tlr_b.toml.

1. Patch
========

Revision B's RTL is revision A's with eco/revision_b.patch (specification,
section 14.2). The stage made that netlist change on revision A's routed
database by query, with existing cells locked while the new ones were
legalized, and with the wires of every touched net destroyed and routed again.
The cells it added are listed below.

====================================== ======= ===========================================
Edit                                   Cells   How the place is found
====================================== ======= ===========================================
Discard inputs of the depth-range and  1       Fan-out cone of the slot copies of the
classification cones tied to their             unpack register ``discard``, evaluated
value without discard                          with the flag at 0
``grp_discard``, ``t1_discard``,       3 + 8   Clock net, scan enable and cell type of
``t2_discard`` and their D logic               ``grp_tag[0]``, ``t1_tag[0]``, ``t2_tag[0]``;
                                               the D logic is a copy of the logic in front
                                               of ``grp_tag[0]`` read from the slot flags
Zmax select of each tile gated by      11      The part of each ``t2_covered`` cone that
``t2_discard``                                 reaches only that tile's zmax bits of
                                               ``t3_bounds``
CONFIG[16] reads 1                     6       D input of ``u_regs.ack_rdata[16]``
====================================== ======= ===========================================

The three new flops were stitched into chains 9, 10 and 11 behind their
neighbours, which grew from 588, 588 and 587 flops to 589, 589 and 588. No cell of revision A was
moved, resized or removed, and the counting script gave 27 changed cells
against the budget of 400 (ECO-COUNT PASS). Slack in the flow's own extracted
view stayed at +15.6 ps setup and +5.4 ps hold, above the 5 ps margin, so the
routed timing repair changed nothing. The detailed router ended with no
violation. The stage took about four minutes with equivalence, scan shift
and the GDS merge.

2. Checks of the stage
======================

==================================== ==================================================
Check                                Result
==================================== ==================================================
Cell count against revision A        27 added, 0 removed, 0 moved, 0 resized
Equivalence with the revision B RTL  EQUIVALENT (routed netlist, scan_en at 0)
Scan shift, 16 chains                SCAN-SHIFT PASS
Count on a patch over the budget     fails as it must (check-negative-eco)
Cut that the covered flag does not   the stage stops (check-negative-eco-cut)
decide
==================================== ==================================================

3. Sign-off
===========

The whole run ended SIGNOFF OPEN with 24 checks passed, and open only on the
rows that revision A also carries (the latency run and what depends on it).
The frozen check passed on ports, pins, pin order, outline, placement, the
clock tree with the three new sinks named, and the M8 and M9 straps. The ECO
goal read 27 changed cells (cells_added 27, the others 0) against at most 400,
and 69 nets were routed again.

====================== ========== ========== ==========
Slack                  SS         TT         FF
====================== ========== ========== ==========
Setup, func            +15.6 ps   +98.7 ps   +148.9 ps
Setup, shift           +4,276 ps  +4,400 ps  +4,472 ps
Hold, func and shift   +18.5 ps   +8.2 ps    +4.4 ps
====================== ========== ========== ==========

IR drop is 0.94%, power 105.3 mW, and DRC, LVS by tracing, routing,
equivalence with the revision B netlist of synthesis, and the RTL check all
passed. The RTL check proved all but 555 of 29,141 compare points and ran the
rest over 20,000 random cycles, as for revision A (558 of 29,132).
