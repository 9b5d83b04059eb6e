# =============================================================================
# ci.mk  Test command run on every landing
# =============================================================================

CI_FUNCTION_OUT    := build/signoff/ci_function
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_RESULTS      := build/ci/results.txt

.PHONY: ci ci-function ci-checks
ci:
	@mkdir -p $(dir $(CI_RESULTS))
	@: > $(CI_RESULTS)
	-@$(MAKE) --no-print-directory ci-function && echo "pass function" >> $(CI_RESULTS) || echo "fail function" >> $(CI_RESULTS)
	-@$(MAKE) --no-print-directory ci-flow && echo "pass flow" >> $(CI_RESULTS) || echo "fail flow" >> $(CI_RESULTS)
	-@$(MAKE) --no-print-directory ci-checks && echo "pass checks" >> $(CI_RESULTS) || echo "fail checks" >> $(CI_RESULTS)
	@cat $(CI_RESULTS)
	@echo "$$(grep -c '^pass' $(CI_RESULTS)) passed, $$(grep -c '^fail' $(CI_RESULTS)) failed"
	@! grep -q '^fail' $(CI_RESULTS)

# Bench, coverage and mutants on the RTL, at a fixed thread count so that
# runs repeat
ci-function:
	signoff run signoff/wakatipu_tlr.toml --only $(CI_FUNCTION_CHECKS) -j 4 --out $(CI_FUNCTION_OUT)

# Own checks that need no layout, and each check on its bad input
ci-checks: check-reset-x check-negative

# Coverage and mutants on every run but the latency run, for information
# while that run fails on its own limit
MEASURE_OUT   := build/signoff/measure
MEASURE_OUT_B := build/signoff/measure_b

.PHONY: measure-function measure-function-b measure-gates measure-gates-b
measure-function:
	@mkdir -p build/measure
	grep -v '"+test=latency"' design.json > build/measure/design.json
	signoff run signoff/wakatipu_tlr_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT)

# The same on revision B's RTL, the patched copy of rtl/
measure-function-b: revb-src
	@mkdir -p build/measure_b
	grep -v '"+test=latency"' build/revb/design.json > build/measure_b/design.json
	signoff run signoff/wakatipu_tlr_b_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT_B)

# Gate-level simulation of each revision's synthesized and routed netlists on
# the same runs
GATES_OUT   := build/signoff/gates
GATES_OUT_B := build/signoff/gates_b

measure-gates: $(SYNTH_NETLIST) $(RESULTS)/6_final.def
	@mkdir -p build/measure
	grep -v '"+test=latency"' design.json > build/measure/design.json
	signoff run signoff/wakatipu_tlr_measure.toml --only gatesim -j 4 --out $(GATES_OUT)

measure-gates-b: revb-src build/revb/synth/$(TOP).v build/revb/results/6_final.def
	@mkdir -p build/measure_b
	grep -v '"+test=latency"' build/revb/design.json > build/measure_b/design.json
	signoff run signoff/wakatipu_tlr_b_measure.toml --only gatesim -j 4 --out $(GATES_OUT_B)
