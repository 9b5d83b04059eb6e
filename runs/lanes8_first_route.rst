==========================================
Run: first routed pass at LANES 8
==========================================

Commit 8ba2d89 (flow of a7134d2), sign-off output build/signoff/full3.

The design at LANES 8 (50,699 cells after synthesis) was routed with the flow
of the LANES 4 runs and judged by a whole sign-off run. Three checks failed.

==================== ==========================================================
Check                Failure
==================== ==========================================================
slack                setup/func/SS -0.7 ps, prim_data[355] to
                     u_prim_in.cap_data[355]/D, 1 of 19,524 endpoints
mutants              24 of 30 drawn mutants caught, against 26
record               figures of LANES 4 recorded
==================== ==========================================================

The missed path is the capture of the primitive record, which has 319 ps
inside the block. Its input carries hold buffers for the fast corner, and the
detailed route left it 0.7 ps short at SS. The flow's own routed view gave
-3.6 ps, but the routed repair of that commit repaired hold alone. It now
repairs setup to a 5 ps margin before hold.

The hold repair after the clock tree inserted 8,623 buffers, against 6,753 at
LANES 4. Most of them sat on scan inputs: 5,184 of the 12,200 hold buffers of
the final netlist drove an SI pin, because chains stitched by location before
the tree step from one clock leaf to another at most flops. The chains are now
regrouped by clock leaf after the tree (flow/scan_reorder.tcl).

The mutant draw follows the RTL's expressions and moved with the lane count.
Two new survivors (a level-1 acceptance stuck at 1, and an offset bit of edge 2
in lane 2 of the tile tester) took the figure below the bar.

====================== ============
Figure                 full3
====================== ============
Setup slack, func SS   -0.7 ps
Hold slack             +13.7 ps
Placed cells           69,443
Cell area              9,153 um2
Wire length            652,655 um
Router violations      0
Power (workload)       105.3 mW
Static IR drop         0.92%
Lines, branches        99.4%, 98.5%
Mutants caught         24 of 30
====================== ============
