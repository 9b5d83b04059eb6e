# =============================================================================
# wakatipu_tlr_fast.toml  Sign-off configuration of the 1.2 GHz grade
# =============================================================================

include = ["signoff/wakatipu_tlr_fast.limits.toml", "signoff/wakatipu_tlr_fast_common.toml"]
design  = "build/fast/design.json"

# Another layout of the grade is judged with -D fast_def.
[vars]
reva_def = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
fast_def = "build/fast/orfs/results/asap7/wakatipu_tlr/base/6_final.def"

[files]
synth = "build/fast/synth/wakatipu_tlr.v"
def   = "$fast_def"
gds   = "build/fast/orfs/results/asap7/wakatipu_tlr/base/6_final.gds"

# -----------------------------------------------------------------------------
# Drop-in against revision A
# -----------------------------------------------------------------------------
# The grade is laid out anew on every layer, in revision A's outline and with
# its pins, so that it takes revision A's place in the chip.
[frozen]
start  = "$reva_def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade drops into the place of revisions A to C"

# -----------------------------------------------------------------------------
# Faults in revision C's logic
# -----------------------------------------------------------------------------
# The grade's RTL is revision C's patched copy, so each of revision C's faults
# is planted there and must be caught by the clear-end run.

[[fault]]
name  = "revc_clear_done_inverted"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_done_inverted.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_done_stuck_one"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_done_stuck_one.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_done_stuck_zero"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_done_stuck_zero.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_priority_reversed"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_priority_reversed.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_request_inverted"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_request_inverted.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_write_stuck_one"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_write_stuck_one.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_clear_write_stuck_zero"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_clear_write_stuck_zero.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_config_bit17_inverted"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_config_bit17_inverted.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_config_bit17_zero"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_config_bit17_zero.patch"
fails = "bench:run/test=clear_end"

[[fault]]
name  = "revc_read_bit17_stuck_one"
build = "make fast-src && patch -s -p1 -d build/revc/src < tests/faults/revc_read_bit17_stuck_one.patch"
fails = "bench:run/test=clear_end"
