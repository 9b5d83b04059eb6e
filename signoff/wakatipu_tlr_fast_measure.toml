# =============================================================================
# wakatipu_tlr_fast_measure.toml  Coverage, mutants and gates of the fast grade
# =============================================================================

# As wakatipu_tlr_c_measure.toml, on the 1.2 GHz grade: revision C's RTL at
# the grade's period, and the grade's netlists, without the latency run. This
# is not a sign-off configuration.
include = ["signoff/wakatipu_tlr_fast.limits.toml", "signoff/wakatipu_tlr_fast_common.toml"]
design  = "build/measure_fast/design.json"

# Netlists for gate-level simulation of the same runs (make measure-gates-fast)
[files]
synth = "build/fast/synth/wakatipu_tlr.v"
def   = "build/fast/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
gds   = "build/fast/orfs/results/asap7/wakatipu_tlr/base/6_final.gds"
