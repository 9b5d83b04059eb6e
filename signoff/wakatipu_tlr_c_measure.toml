# =============================================================================
# wakatipu_tlr_c_measure.toml  Coverage and mutants of revision C without the
#                              latency run
# =============================================================================

# As wakatipu_tlr_measure.toml, on revision C's RTL (the patched copy that
# the build makes). Coverage and mutants need every run to pass with no mutant
# on; while the latency run fails on its own limit, they are measured here on
# the other runs, for information. This is not a sign-off configuration.
include = ["signoff/wakatipu_tlr.limits.toml", "signoff/wakatipu_tlr_common.toml"]
design  = "build/measure_c/design.json"

# Netlists for gate-level simulation of the same runs (make measure-gates-c)
[files]
synth = "build/revc/synth/wakatipu_tlr.v"
def   = "build/revc/results/6_final.def"
gds   = "build/revc/results/6_final.gds"
