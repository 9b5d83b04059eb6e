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

# -----------------------------------------------------------------------------
# Faults in the patch's logic
# -----------------------------------------------------------------------------
# Each fault is a patch on the patched copy of the RTL, so its build makes that
# copy first. The discard run must catch every one of them.
#
# No fault forces the held zmax of a discard primitive, as revision A did. The
# table never reads that bound, because lower_zmax is gated by !t2_discard, so
# such a fault changes no output. Nor does one drop the !outside term of
# held_covered, because the table uses the covered flag of survivors alone.

[[fault]]
name  = "revb_grp_discard_zero"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_grp_discard_zero.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_grp_discard_one"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_grp_discard_one.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_grp_discard_quad_slot"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_grp_discard_quad_slot.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_grp_discard_other_slot"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_grp_discard_other_slot.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_t1_discard_zero"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_t1_discard_zero.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_t1_discard_one"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_t1_discard_one.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_t2_discard_zero"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_t2_discard_zero.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_t2_discard_one"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_t2_discard_one.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_zmax_gate_dropped_tile0"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_zmax_gate_dropped_tile0.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_zmax_gate_dropped_last"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_zmax_gate_dropped_last.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_zmax_gate_inverted_tile0"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_zmax_gate_inverted_tile0.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_zmax_gate_inverted_last"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_zmax_gate_inverted_last.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_forward_swapped"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_forward_swapped.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_forward_discard_from_prev"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_forward_discard_from_prev.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_in_flight_t2_discard"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_in_flight_t2_discard.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_in_flight_t3_discard"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_in_flight_t3_discard.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_in_flight_t2_stuck"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_in_flight_t2_stuck.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_config_revision_zero"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_config_revision_zero.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_range_zmin_forced"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_range_zmin_forced.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_range_zmin_from_high"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_range_zmin_from_high.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_range_zmax_from_low"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_range_zmax_from_low.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_tile_covered_cleared"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_tile_covered_cleared.patch"
fails = "bench:run/test=discard"

[[fault]]
name  = "revb_tile_covered_uncleared"
build = "make revb-src && patch -s -p1 -d build/revb/src < tests/faults/revb_tile_covered_uncleared.patch"
fails = "bench:run/test=discard"
