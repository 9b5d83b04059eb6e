==========================================
Run: lane count from trial synthesis
==========================================

Commit 27c836b for LANES 4, and the same sources with LANES overridden in
synthesis (SYNTH_PARAMETERS in tools/synth.tcl) for LANES 2 and 8.

The lane count is the value nearest 50,000 cells among those that meet the
tile rate of at least 0.9 tiles a lane a cycle. Synthesis at 909 ps with the
block's constraints gave the counts below. The tile rates come from the
workload run of the testbench (build/signoff/full2 at LANES 4, and the local
bench at LANES 8).

====== ========= ========== =========== ================ ==================
LANES  Cells     Registers  Area (um2)  Synthesis slack  Tiles a lane
====== ========= ========== =========== ================ ==================
2      40,950    7,781      23,039.2    -3 ps            not run
4      42,061    7,905      23,178.0    +1 ps            0.99
8      50,699    8,893      24,241.6    +1 ps            0.93
====== ========= ========== =========== ================ ==================

LANES 8 is nearest 50,000 and meets the tile rate, so it was chosen. A trial
placement at LANES 8 (build/flow_l8, not committed) reached +23.6 ps of setup
and +0.4 ps of hold after repair, against +22.0 ps and +3.2 ps at LANES 4.

The slack of synthesis is its own estimate of the layout. The walker's
level sums bound both LANES 4 and 8 (u_walker.level1_sum to
u_walker.fifo1_count at LANES 8).
