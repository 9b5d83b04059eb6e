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
	-@$(MAKE) --no-print-directory ci-measure && echo "pass measure" >> $(CI_RESULTS) || echo "fail measure" >> $(CI_RESULTS)
	@cat $(CI_RESULTS)
	@echo "$$(grep -c '^pass' $(CI_RESULTS)) passed, $$(grep -c '^fail' $(CI_RESULTS)) failed"
	@! grep -q '^fail' $(CI_RESULTS)

# Bench, coverage and mutants on the RTL, at a fixed thread count so that
# runs repeat
ci-function:
	signoff run signoff/wakatipu_tlr.toml --only $(CI_FUNCTION_CHECKS) -j 4 --out $(CI_FUNCTION_OUT)

# Own checks that need no layout, and each check on its bad input
ci-checks: check-reset-x check-negative

# Coverage and mutants on every run but the latency run, while that run fails
# on its own limit and the sign-off rows of coverage and mutants stand
# pending. Revisions A and B also leave out the clear-end run, which fails on
# their erratum. Each measurement is a sign-off run limited to its checks and
# under the level's limits, so it exits non-zero when coverage or mutants fall
# under their limits or a gate-level run fails. It runs with four threads on
# the cores MEASURE_CPU_SET.
MEASURE_CPU_SET ?= 0-3
MEASURE_PIN    = taskset -c $(MEASURE_CPU_SET)
MEASURE_OUT   := build/signoff/measure
MEASURE_OUT_B := build/signoff/measure_b
MEASURE_OUT_C := build/signoff/measure_c
MEASURE_SKIP  := +test=latency +test=clear_end

.PHONY: measure-function measure-function-b measure-function-c measure-gates measure-gates-b measure-gates-c
measure-function:
	@mkdir -p build/measure
	python3 scripts/drop_runs.py design.json build/measure/design.json $(MEASURE_SKIP)
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT)

# The same on revision B's RTL, the patched copy of rtl/
measure-function-b: revb-src
	@mkdir -p build/measure_b
	python3 scripts/drop_runs.py build/revb/design.json build/measure_b/design.json $(MEASURE_SKIP)
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_b_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT_B)

# The same on revision C's RTL, with the clear-end run
measure-function-c: revc-src
	@mkdir -p build/measure_c
	python3 scripts/drop_runs.py build/revc/design.json build/measure_c/design.json +test=latency
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_c_measure.toml --only coverage,mutants -j 4 --out $(MEASURE_OUT_C)

# Gate-level simulation of each revision's synthesized and routed netlists on
# the same runs
GATES_OUT   := build/signoff/gates
GATES_OUT_B := build/signoff/gates_b
GATES_OUT_C := build/signoff/gates_c

measure-gates: $(SYNTH_NETLIST) $(RESULTS)/6_final.def
	@mkdir -p build/measure
	python3 scripts/drop_runs.py design.json build/measure/design.json $(MEASURE_SKIP)
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_measure.toml --only gatesim -j 4 --out $(GATES_OUT)

measure-gates-b: revb-src build/revb/synth/$(TOP).v build/revb/results/6_final.def
	@mkdir -p build/measure_b
	python3 scripts/drop_runs.py build/revb/design.json build/measure_b/design.json $(MEASURE_SKIP)
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_b_measure.toml --only gatesim -j 4 --out $(GATES_OUT_B)

measure-gates-c: revc-src build/revc/synth/$(TOP).v build/revc/results/6_final.def
	@mkdir -p build/measure_c
	python3 scripts/drop_runs.py build/revc/design.json build/measure_c/design.json +test=latency
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_c_measure.toml --only gatesim -j 4 --out $(GATES_OUT_C)

# -----------------------------------------------------------------------------
# Measurements of every level
# -----------------------------------------------------------------------------
# Coverage and mutants, and gate-level simulation, of revisions A, B and C and
# of the 1.2 GHz grade, side by side on the cores MEASURE_SLOTS (four threads
# each), with a log each in MEASURE_LOGS. Each fails when any of its
# measurements fails. make signoff runs both, and CI the first.
MEASURE_SLOTS ?= 0-3 4-7 8-11 12-14
MEASURE_LOGS  := build/signoff/measure_logs
MEASURE_FUNCTION_TARGETS := measure-function measure-function-b measure-function-c measure-function-fast
MEASURE_GATES_TARGETS    := measure-gates measure-gates-b measure-gates-c measure-gates-fast

.PHONY: measurements measurements-function measurements-gates ci-measure
measurements:
	status=0; \
	$(MAKE) --no-print-directory measurements-function || status=1; \
	$(MAKE) --no-print-directory measurements-gates || status=1; \
	exit $$status

measurements-function: revb-src fast-src
	MAKE='$(MAKE)' scripts/run_measurements.sh $(MEASURE_LOGS)/function "$(MEASURE_SLOTS)" $(MEASURE_FUNCTION_TARGETS)

measurements-gates: revb-src fast-src
	MAKE='$(MAKE)' scripts/run_measurements.sh $(MEASURE_LOGS)/gates "$(MEASURE_SLOTS)" $(MEASURE_GATES_TARGETS)

ci-measure:
	status=0; \
	$(MAKE) --no-print-directory measurements-function || status=1; \
	$(MAKE) --no-print-directory check-negative-measure || status=1; \
	exit $$status

# The measurement of coverage and mutants on a bad input: revision A's RTL
# with the AHB run alone, which catches fewer mutants than the limit asks
# (25 of 30, against 26). The target must fail, on coverage or mutants. It
# shares revision A's design description with measure-function, so it never
# runs beside that.
NEGATIVE_MEASURE_LOG := build/signoff/measure_negative.log

.PHONY: check-negative-measure
check-negative-measure:
	@mkdir -p $(dir $(NEGATIVE_MEASURE_LOG))
	@if $(MAKE) --no-print-directory measure-function MEASURE_SKIP='--only +test=ahb' \
	        MEASURE_OUT=build/signoff/measure_negative > $(NEGATIVE_MEASURE_LOG) 2>&1; then \
	    echo "negative: measure-function passed on the AHB run alone"; exit 1; \
	elif grep -E -q '^FAIL  (coverage|mutants) ' $(NEGATIVE_MEASURE_LOG); then \
	    echo "negative: measure-function failed as expected"; \
	    grep -E '^(PASS|FAIL) |^SIGNOFF ' $(NEGATIVE_MEASURE_LOG) | sed 's/^/    | /'; \
	else \
	    echo "negative: measure-function failed for another reason, see $(NEGATIVE_MEASURE_LOG)"; exit 1; \
	fi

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
