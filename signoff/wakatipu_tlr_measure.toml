# =============================================================================
# wakatipu_tlr_measure.toml  Coverage and mutants without the latency run
# =============================================================================

# Coverage and mutants need every run to pass with no mutant on. While the
# latency run fails on its own limit, they are measured here on the other
# runs, for information. This is not a sign-off configuration.
include = ["signoff/wakatipu_tlr.limits.toml", "signoff/wakatipu_tlr_common.toml"]
design  = "build/measure/design.json"

# Netlists for gate-level simulation of the same runs (make measure-gates)
[files]
synth = "build/flow/synth/wakatipu_tlr.v"
def   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.gds"
