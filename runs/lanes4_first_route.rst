==========================================
Run: first routed pass at LANES 4
==========================================

Commit b3325c2 (flow of efff7a2), sign-off output build/signoff/full1.

The trial netlist at LANES 4 (42,061 cells after synthesis) was taken through
scan, the clock trees, routing and the GDS in one pass, and judged by a whole
sign-off run in both modes. Setup was met at every corner, detailed routing
ended with no violation, and static IR drop was 0.74%. Five checks failed.

==================== ==========================================================
Check                Failure
==================== ==========================================================
slack                hold/func/SS and hold/shift/SS -1.2 ps, scan_in[11] to
                     u_depth_table.t1_tzmax[14]/SI, 1 of 17,536 endpoints
gatesim              every run from a random start, at cycle 1 (end marker
                     fields, credit within four cycles of the reset)
structure            50 constant outputs and 3 unread inputs not listed
crossings            1,093 crossings with no entry (register handshake)
record               figures not yet recorded
==================== ==========================================================

The hold miss came from the detailed route. Hold was repaired on global-route
estimates with a 15 ps margin, and stopped at +13 ps (slow corner, fast corner
together). The detailed route of the short path from scan_in[11] came out
faster than its estimate. The fix is a scripted hold repair on the extracted
detailed routes (flow/eco_timing.tcl), with the constraints read again after
extraction so that the port delays take the extracted mean arrival, followed
by an incremental global and detailed route of the changed nets.

The gate simulations failed because the testbench drove the core reset only
from the first clock edge after time zero. From a random start the netlist's
outputs were judged at cycle 1, before any reset had acted. The reset now
holds from time zero.

The constant outputs are the reserved bits of the bin-list entry and, at
LANES 4, the upper four survivor and covered bits. The unread inputs are
htrans[0] (NONSEQ and SEQ are served alike) and hwdata[31:30]. The crossings
are the request and acknowledge levels of the register handshake and their
held payloads. All are now listed in the sign-off configuration.

The next run (lanes4_hold_repair) passed every check but the record.
