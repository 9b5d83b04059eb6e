# =============================================================================
# wakatipu_tlr.toml  Sign-off configuration of the block
# =============================================================================

include = ["signoff/wakatipu_tlr.limits.toml", "signoff/wakatipu_tlr_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/wakatipu_tlr.v"
def   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.gds"
