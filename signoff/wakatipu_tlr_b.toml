# =============================================================================
# wakatipu_tlr_b.toml  Sign-off configuration of revision B
# =============================================================================

include = ["signoff/wakatipu_tlr.limits.toml", "signoff/wakatipu_tlr_common.toml"]
design  = "build/revb/design.json"

[files]
synth = "build/revb/synth/wakatipu_tlr.v"
def   = "build/revb/results/6_final.def"
gds   = "build/revb/results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen from revision A
# -----------------------------------------------------------------------------
# The start is revision A's routed layout. Macros and every other cell of
# revision A keep their places, the clock tree keeps its cells and places, and
# the power grid's straps on M8 and M9, which carry no signal, keep their
# shapes. Ports, pins and the outline are those that chip integration holds.
[frozen]
start  = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_walker.grp_discard$_DFFE_PP_", "u_depth_table.t1_discard$_DFF_P_", "u_depth_table.t2_discard$_DFF_P_"]
reason = "revision B is a functional ECO on revision A's routed database, with macro placement, clock tree and power grid frozen; the three discard registers that revision B adds join existing clock leaves, so the tree gains three sinks"

# -----------------------------------------------------------------------------
# ECO budget
# -----------------------------------------------------------------------------
# At most 400 cells may be added or moved. Resized and removed cells are
# counted as well.
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 400
