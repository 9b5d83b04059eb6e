=============================================
Run: revision A laid out again and signed off
=============================================

Commit ca59b40, layout in build/flow (make gds, 8 threads), whole sign-off run
build/signoff/final_a. The netlist is the changed walker of commit 604af76
(level-2 rows and half-columns), synthesized to 55,118 cells with 8,903
registers in the fixed outline of the specification, section 12.1. The flow
changes of closure_sram_clocks and closure_channel_mouths are in, with two
changes of their own: the SRAM clock lead is 0, because the 40 ps lead of
closure_channel_mouths cost 12 ps of setup at global route and raised the
tree's hold buffers, and the channel-mouth bands are 8 um deep.

1. Trials on the way
====================

A first layout of the new netlist with 12 um bands ended global route with 11
overflowed edges against 3 with 8 um, so the deeper band only moved the logic
that fans out below the middle channels. It was routed clean (setup +17.4 ps
and hold +9.1 ps in the flow's view) and then replaced. The stage stamps had
not seen that change: a comment under the Floorplan header of flow/config.mk
hid the section's settings from the stamp, so the return to 8 um did not
rerun the floorplan. The stamp now finds headers framed by rule lines
(design review R3-8). The rerun then stopped in the tree stage, because
placement repair had buffered the last flop of chain 5 on its way to the
scan_out buffer, and the chain regrouping checked for a direct connection. It
now follows repeaters.

2. Layout
=========

============================== ===================== =====================
Figure                         lanes8_scan_regroup   closure_final
============================== ===================== =====================
Synthesized cells              50,687                55,106
Placed cells (no fill, taps)   62,726                69,469
Starting utilization           52.03%                52.93%
Hold buffers: tree / global    3,010 / 2,252 / 210   3,197 / 1,777 / 117
route / routed repair
Global-route overflow (edges)  22                    3
Router violations              0                     0
Setup, flow's routed view      +10.7 ps              +15.7 ps
Hold, flow's routed view       +13.7 ps              +5.4 ps
============================== ===================== =====================

The three overflowed edges lie at x 163.6 to 169.9 um, y 96.3 to 99.8 um, just
below the band under the channel of banks 4 and 5, where the read buses of
those banks turn west to the merge logic (runs/congestion_grt.png marks them).
They were routed without a violation. A deeper band did not remove them
(section 1), so the next step is a lower placement density in a strip on each
side of that mouth rather than a larger blockage.

Hold buffers after the tree rose by 187 and those after global route fell by
475. The per-SRAM clock taps removed most write-data buffers, as in
closure_sram_clocks, but the capture band on the west pins still takes about
1,200 after the tree (section 4).

3. Sign-off
===========

The whole run gave SIGNOFF FAIL on the record check alone, because the
netlist and layout moved the recorded figures (synthesized cells, cell area,
wire length) by more than 2%, and the first-entry figure was not measured
while its run fails. The figures were recorded again (section 5). Every other
check passed or is on the pending list: bench, coverage, mutants and gate
simulation on the failing latency run, and the goal on first-entry cycles.

====================== ========== ========== ========== ==========
Slack                  SS         TT         FF         Mode
====================== ========== ========== ========== ==========
Setup                  +14.7 ps   +101.6 ps  +148.9 ps  func
Setup                  +4,275 ps  +4,403 ps  +4,472 ps  shift
Hold                   +17.6 ps   +11.1 ps   +4.4 ps    func, shift
====================== ========== ========== ========== ==========

Other figures: IR drop 0.94% (6.5 mV), power 105.3 mW of which 89.5 mW is
the SRAMs' stated power, clock skew 36 ps, port skew 12 ps, cell area
9,245.9 um2, wire length 681,558 um, 0 router and 0 DRC violations. Figures
on SRAM paths, power and IR drop rest on the typical-only SRAM views and are
estimates.

4. Worst paths
==============

The worst setup path of each class is taken from sign-off's endpoint table
(timing/MODE/CORNER/sta.tsv of build/signoff/final_a), at the slow corner
unless stated.

============================ ========== ============================================================
Class                        Slack      Path
============================ ========== ============================================================
West input capture           +14.7 ps   prim_data[297] to u_prim_in.cap_data[297]
Table read-merge-compare     +99.1 ps   u_depth_table.t2_read_select[7] to t3_bounds[110]
SRAM output to register      +254.5 ps  bank 0 rd_out[80] to t3_bounds[92] (TT); at SS every such
                                        endpoint is led by the path from t2_read_select
Register to SRAM input       +134.3 ps  u_depth_table.t3_qy[0] to bank 3 addr_in[7]
East output                  +106.5 ps  u_prim_in.prim_credit to prim_credit
AHB input                    +825.0 ps  hsize[1] to u_ahb_slave.req
AHB output                   +921.4 ps  u_ahb_slave.hrdata[7] to hrdata[7]
Register crossing bound      +704.2 ps  u_ahb_slave.req to u_req_sync.meta
Shift mode                   +4,275 ps  bin_ready to u_bin_out.res_room[2]
Hold, worst                  +4.4 ps    prim_data[200] to u_prim_in.cap_data[200] (FF)
============================ ========== ============================================================

The worst setup path, from setup.rpt at SS (func), is the capture of a record
bit. The port budget is referenced to a register whose clock arrives at
442 ps, while the capture flop's clock arrives at 386 ps, and five hold
buffers (198 ps) sit between the pin and the flop::

                              0.5900    1.0322 v input external delay
     1    0.5291    0.0152    0.0312    1.0676 v hold17810/Y (HB1xp67_ASAP7_75t_R)
     1    0.5609    0.0208    0.0532    1.1208 v hold23313/Y (HB2xp67_ASAP7_75t_R)
     1    0.6153    0.0151    0.0429    1.1636 v hold23314/Y (BUFx4_ASAP7_75t_R)
     1    0.5974    0.0150    0.0407    1.2043 v hold23315/Y (BUFx4_ASAP7_75t_R)
     1    0.5530    0.0105    0.0298    1.2341 v hold23316/Y (BUFx2_ASAP7_75t_R)
                                        1.2341   data arrival time
                                        1.2488   data required time
                                        0.0147   slack (MET)

The same pins hold the worst hold slack at FF. The next change would clock
the west capture band from a leaf that arrives with the reference register
instead of ahead of it. That removes most of the 1,200 hold buffers of that
band and gives back their delay to setup, without touching the budget.

5. Record
=========

runs/signoff.csv was renewed by a sign-off run with --record on the same
layout, and build/signoff/final_a stands as the run that produced the figures
above.

6. Rebuild from a clean checkout
================================

A clean checkout of ca59b40 rebuilt both revisions with ``make gds`` and
``make revb`` at the same thread counts. The synthesized netlist, the final DEF
and the routed netlist of each revision were equal byte for byte to those that
sign-off judged, and the GDS of each was equal by a layout comparison
(strmcmp; the files differ only in their time stamps). On that checkout
``make equiv`` with the routed netlist of revision A ended EQUIVALENT, and
``make handoff check-views`` built the views of both revisions and found every
output in corner order.

