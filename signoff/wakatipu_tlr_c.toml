# =============================================================================
# wakatipu_tlr_c.toml  Sign-off configuration of revision C
# =============================================================================

include = ["signoff/wakatipu_tlr.limits.toml", "signoff/wakatipu_tlr_common.toml"]
design  = "build/revc/design.json"

# Another layout of a revision is judged with -D reva_def and -D revc_def.
[vars]
reva_def = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
revc_def = "build/revc/results/6_final.def"

[files]
synth = "build/revc/synth/wakatipu_tlr.v"
def   = "$revc_def"
gds   = "build/revc/results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen from revision A
# -----------------------------------------------------------------------------
# Revision C is revision B's routed layout with a second patch, in wires and
# vias alone. Every cell of revision A, fill included, keeps its master and
# place, and both patches are made of revision A's spare cells.
[frozen]
start  = "$reva_def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]

# -----------------------------------------------------------------------------
# ECO budget
# -----------------------------------------------------------------------------
# Cells added, moved, resized or removed against revision A, over both
# patches. A metal-only stepping has none.
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 400

# -----------------------------------------------------------------------------
# Faults in the patch's logic
# -----------------------------------------------------------------------------
# Each fault is a patch on revision C's patched copy of the RTL, so its build
# makes that copy first. The clear-end run must catch every one of them.

[[fault]]
name  = "revc_clear_done_inverted"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_done_inverted.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_done_stuck_one"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_done_stuck_one.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_done_stuck_zero"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_done_stuck_zero.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_priority_reversed"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_priority_reversed.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_request_inverted"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_request_inverted.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_write_stuck_one"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_write_stuck_one.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_write_stuck_zero"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_write_stuck_zero.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_config_bit17_inverted"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_config_bit17_inverted.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_config_bit17_zero"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_config_bit17_zero.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_read_bit17_stuck_one"
build = "make revc-src && patch -s -p1 -d build/revc/src < tests/faults/revc_read_bit17_stuck_one.patch"
fails = "bench:run/test=clear_end"
