# =============================================================================
# wakatipu_tlr.toml  Sign-off configuration of the block
# =============================================================================

include = ["signoff/wakatipu_tlr.limits.toml", "signoff/wakatipu_tlr_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/wakatipu_tlr.v"
def   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.gds"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# The five mutants of the default draw that the bench of release 1.2 let
# through, planted as patches of the RTL. The first three only cost cycles of
# the descent, which the search timing check sees in every run; the last two
# change only SRAM and clock-gate pins, which the access checks see.
[[fault]]
patch = "tests/faults/unpack_shift9_sign.patch"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/level2_column_reached.patch"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/unpack_shift9_bit8.patch"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/skid_slot_clock_inverted.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/depth_bank_enable_stuck.patch"
fails = "bench:run/test=workload"
