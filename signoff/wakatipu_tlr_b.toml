# =============================================================================
# wakatipu_tlr_b.toml  Sign-off configuration of revision B
# =============================================================================

include = ["signoff/wakatipu_tlr.limits.toml", "signoff/wakatipu_tlr_common.toml"]
design  = "build/revb/design.json"

# Another layout of either revision, such as a case of the ECO stage, is
# judged with -D reva_def and -D revb_def.
[vars]
reva_def = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
revb_def = "build/revb/results/6_final.def"

[files]
synth = "build/revb/synth/wakatipu_tlr.v"
def   = "$revb_def"
gds   = "build/revb/results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen from revision A
# -----------------------------------------------------------------------------
# The start is revision A's routed layout. Revision B changes wires and vias
# alone: every cell of revision A, fill included, keeps its master and place,
# and the patch is made of revision A's spare cells. The spare registers that
# it takes were sinks of the clock tree already.
[frozen]
start  = "$reva_def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]

# -----------------------------------------------------------------------------
# ECO budget
# -----------------------------------------------------------------------------
# At most 400 cells may be added or moved. Resized and removed cells are
# counted as well, and a metal-only stepping has none.
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 400
