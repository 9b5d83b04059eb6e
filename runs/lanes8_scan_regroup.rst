==========================================
Run: scan chains regrouped by clock leaf
==========================================

Commits 90f8c0c (flow) and e9db4e0 (bench), sign-off outputs
build/signoff/full4 (recorded into runs/signoff.csv) and build/signoff/full5.

After the clock tree each chain now keeps its flops and its last flop, but the
flops of one clock leaf are brought together (flow/scan_reorder.tcl). The steps
between leaves fell from 6,121 to 960, and the hold buffers inserted after the
tree from 8,623 to 3,010. The routed repair now also repairs setup, which took
the flow's routed view from -1.07 ps to +10.68 ps before the hold repair.

=========================== ============ ============
Figure                      full3        full4
=========================== ============ ============
Setup slack, func SS        -0.7 ps      +7.1 ps
Hold slack                  +13.7 ps     +13.0 ps
Placed cells                69,443       62,726
Cell area                   9,153 um2    8,608 um2
Wire length                 652,655 um   651,315 um
Router violations           0            0
Power (workload)            105.3 mW     105.2 mW
Static IR drop              0.92%        0.95%
SLVT share (targets script) not run      24.2%
=========================== ============ ============

In full4 every check passed but two. The mutants check ran on the bench as it
stood before the latency and edge-sweep cases were added, and caught 24 of 30.
The gate simulation found the bench half edited (a syntax error at
tb/tlr_test.sv line 1020), because the bench was changed while the run was
going. Both ran again on the committed bench in full5, a whole sign-off run
on the same layout, which ended as below.

    PASS  gatesim      20 of 20 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 1993 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wakatipu_tlr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The mutants check caught 26 of 30 drawn mutants and 20 of 20 in control
logic. Every other figure equals full4's.

The project's own scripts passed on this layout: the scan shift simulation
(16 chains, 716 shifts), the four-state reset simulation on the synthesized
netlist and the RTL, and the targets script (6 of 6).
