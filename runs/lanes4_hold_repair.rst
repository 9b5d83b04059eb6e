==========================================
Run: hold repair on the detailed routes
==========================================

Commits ed29121 and cecf7e3, sign-off output build/signoff/full2.

The routed hold repair of flow/eco_timing.tcl found the routed design at
-1.05 ps of hold, in line with sign-off's -1.2 ps, and inserted 438 buffers to
reach its 5 ps margin. The incremental route ended with no violation. With
the crossings and ports listed, every sign-off check passed except the record
of figures, which had not been written.

============================ ============ ============
Figure                       full1        full2
============================ ============ ============
Setup slack, func SS         +8.7 ps      +4.4 ps
Hold slack, worst corner     -1.2 ps      +13.6 ps
Cell area                    7,729 um2    7,742 um2
Placed cells                 56,493       56,931
Wire length                  521,705 um   522,009 um
Router violations            0            0
Power (workload)             99.4 mW      99.4 mW
Static IR drop               0.74%        0.70%
============================ ============ ============

The worst setup path of full2 is the capture of the primitive record
(prim_data[262] to u_prim_in.cap_data[262], +4.4 ps at SS), which has 319 ps
inside the block. Hold at the fast corner is now bound by scan paths inside
the walker's context slots (u_walker.g_slot[0].held[1205] to held[1206]/SI,
+13.6 ps).

This run stands as the LANES 4 reference. The lane count was then set to 8
(lane_count), and the design was rebuilt.
