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
# while that run fails on its own limit. Revisions A and B also leave out the
# clear-end run, which fails on their erratum.
MEASURE_OUT   := build/signoff/measure
MEASURE_OUT_B := build/signoff/measure_b
MEASURE_OUT_C := build/signoff/measure_c
MEASURE_SKIP  := +test=latency +test=clear_end

.PHONY: measure-function measure-function-b measure-function-c measure-gates measure-gates-b measure-gates-c
measure-function:
	@mkdir -p build/measure
	python3 scripts/drop_runs.py design.json build/measure/design.json $(MEASURE_SKIP)
	signoff run signoff/wakatipu_tlr_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT)

# The same on revision B's RTL, the patched copy of rtl/
measure-function-b: revb-src
	@mkdir -p build/measure_b
	python3 scripts/drop_runs.py build/revb/design.json build/measure_b/design.json $(MEASURE_SKIP)
	signoff run signoff/wakatipu_tlr_b_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT_B)

# The same on revision C's RTL, with the clear-end run
measure-function-c: revc-src
	@mkdir -p build/measure_c
	python3 scripts/drop_runs.py build/revc/design.json build/measure_c/design.json +test=latency
	signoff run signoff/wakatipu_tlr_c_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT_C)

# Gate-level simulation of each revision's synthesized and routed netlists on
# the same runs
GATES_OUT   := build/signoff/gates
GATES_OUT_B := build/signoff/gates_b
GATES_OUT_C := build/signoff/gates_c

measure-gates: $(SYNTH_NETLIST) $(RESULTS)/6_final.def
	@mkdir -p build/measure
	python3 scripts/drop_runs.py design.json build/measure/design.json $(MEASURE_SKIP)
	signoff run signoff/wakatipu_tlr_measure.toml --only gatesim -j 4 --out $(GATES_OUT)

measure-gates-b: revb-src build/revb/synth/$(TOP).v build/revb/results/6_final.def
	@mkdir -p build/measure_b
	python3 scripts/drop_runs.py build/revb/design.json build/measure_b/design.json $(MEASURE_SKIP)
	signoff run signoff/wakatipu_tlr_b_measure.toml --only gatesim -j 4 --out $(GATES_OUT_B)

measure-gates-c: revc-src build/revc/synth/$(TOP).v build/revc/results/6_final.def
	@mkdir -p build/measure_c
	python3 scripts/drop_runs.py build/revc/design.json build/measure_c/design.json +test=latency
	signoff run signoff/wakatipu_tlr_c_measure.toml --only gatesim -j 4 --out $(GATES_OUT_C)

# -----------------------------------------------------------------------------
# Erratum of revisions A and B
# -----------------------------------------------------------------------------
# The clear-end run alone, on the RTL and on the synthesized and routed
# netlists of each revision. It must fail on revisions A and B, by its
# watchdog, and pass on revision C.
ERRATUM_OUT := build/signoff/erratum
ERRATUM_RUN := +test=clear_end

.PHONY: erratum-runs
erratum-runs: revb-src revc-src $(SYNTH_NETLIST) $(RESULTS)/6_final.def build/revb/synth/$(TOP).v \
              build/revb/results/6_final.def build/revc/synth/$(TOP).v build/revc/results/6_final.def
	@mkdir -p build/measure build/measure_b build/measure_c $(ERRATUM_OUT)
	python3 scripts/drop_runs.py design.json build/measure/design.json --only $(ERRATUM_RUN)
	python3 scripts/drop_runs.py build/revb/design.json build/measure_b/design.json --only $(ERRATUM_RUN)
	python3 scripts/drop_runs.py build/revc/design.json build/measure_c/design.json --only $(ERRATUM_RUN)
	-signoff run signoff/wakatipu_tlr_measure.toml --only bench,gatesim -j 4 --out $(ERRATUM_OUT)/a > $(ERRATUM_OUT)/a.log 2>&1
	-signoff run signoff/wakatipu_tlr_b_measure.toml --only bench,gatesim -j 4 --out $(ERRATUM_OUT)/b > $(ERRATUM_OUT)/b.log 2>&1
	-signoff run signoff/wakatipu_tlr_c_measure.toml --only bench,gatesim -j 4 --out $(ERRATUM_OUT)/c > $(ERRATUM_OUT)/c.log 2>&1
	python3 scripts/erratum_outcome.py $(ERRATUM_OUT) a=fail b=fail c=pass
