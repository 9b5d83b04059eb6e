# =============================================================================
# fast.mk  The 1.2 GHz grade of revision C, laid out anew
# =============================================================================

FAST          := build/fast
FAST_SDC      := constraints/fast_func.sdc
FAST_CONFIG   := flow/config_fast.mk
FAST_RESULTS  := $(FAST)/orfs/results/asap7/$(TOP)/base
FAST_CPU_SET  ?= 8-14
FAST_CORES    := 7
PIN_PLAN      := flow/pin_plan.tcl

# The grade is built by this Makefile's own stages, from revision C's patched
# copy of the RTL, in a build folder of its own.
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_LIST=$(REVC_RTL_LIST) SDC=$(FAST_SDC) \
              SDC_FILES='$(FAST_SDC) constraints/shift.sdc constraints/wakatipu_tlr.sdc' \
              FLOW_CONFIG=$(FAST_CONFIG) FLOW_CONFIG_FILES='flow/config.mk $(FAST_CONFIG)' FLOORPLAN_EXTRA=$(PIN_PLAN) \
              CPU_SET=$(FAST_CPU_SET) NUM_CORES=$(FAST_CORES)

FAST_STAGES := synth floorplan place cts grt route finish gds views timing path-classes

.PHONY: $(addprefix fast-,$(FAST_STAGES))
$(addprefix fast-,$(FAST_STAGES)): fast-%: revc-src
	$(FAST_MAKE) $*

# -----------------------------------------------------------------------------
# Pin plan
# -----------------------------------------------------------------------------
# The grade places every pin where revision A has it, from a script written
# from revision A's routed database. The pin placer would otherwise choose the
# south and north groups' places by the grade's own netlist.
.PHONY: pin-plan
pin-plan: $(FINAL_DB)
	PLAN_DB=$(FINAL_DB) PLAN_OUT=$(PIN_PLAN) $(PIN) $(LAYOUT_CMD) scripts/pin_plan.tcl > $(BUILD)/pin_plan.log 2>&1 \
	    || { tail -5 $(BUILD)/pin_plan.log; exit 1; }
	@tail -1 $(BUILD)/pin_plan.log

# -----------------------------------------------------------------------------
# Sources and design description
# -----------------------------------------------------------------------------
# The grade's design description names revision C's patched copy, the core
# period of the grade and its constraints. Sign-off runs the bench at the
# first clock's period.
$(FAST)/design.json: design.json $(REVC_RTL_LIST)
	@mkdir -p $(@D)
	sed -e 's|"rtl/|"$(REVC_SRC)/rtl/|' -e 's|"period_ns": 0.909|"period_ns": 0.833|' \
	    -e 's|"target_ns": 0.909|"target_ns": 0.833|' -e 's|flow/config.mk|$(FAST_CONFIG)|' \
	    -e 's|constraints/func.sdc|$(FAST_SDC)|' design.json > $@
	grep -q '"period_ns": 0.833' $@

.PHONY: fast-src
fast-src: revc-src $(FAST)/design.json

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
FAST_CHECKS = $(FAST_MAKE) CHECKS=$(FAST)/checks

.PHONY: fast-equiv fast-scan fast-targets fast-lef-pins check-negative-lef-pins
fast-equiv: fast-src
	$(FAST_MAKE) equiv EQUIV_NETLIST=$(FAST_RESULTS)/6_final.v

fast-scan: fast-src
	$(FAST_CHECKS) check-scan SCAN_NETLIST=$(FAST_RESULTS)/6_final.v SCAN_DIR=$(FAST)/checks/scan

fast-targets: fast-src
	$(FAST_CHECKS) check-targets TARGETS_LIMITS=signoff/wakatipu_tlr_fast.limits.toml

# The grade's abstract must have revision A's size and pins, so that it takes
# revision A's place.
fast-lef-pins: $(HANDOFF)/rev_a/$(TOP).lef $(HANDOFF)/fast/$(TOP).lef
	python3 scripts/lef_pins.py $^

# The same check on a copy of revision A's abstract with one pin moved by a
# track, which it must fail
check-negative-lef-pins: $(HANDOFF)/rev_a/$(TOP).lef
	@mkdir -p $(FAST)/checks/negative
	awk '/^ *PIN prim_valid/ { pin = 1 } pin && /RECT/ { $$3 += 0.036; $$5 += 0.036; pin = 0 } { print }' \
	    $< > $(FAST)/checks/negative/moved_pin.lef
	@if python3 scripts/lef_pins.py $< $(FAST)/checks/negative/moved_pin.lef > $(FAST)/checks/negative/lef_pins.log; then \
	    echo "check-negative-lef-pins: a moved pin passed"; exit 1; \
	else \
	    grep 'prim_valid differs' $(FAST)/checks/negative/lef_pins.log && echo "check-negative-lef-pins: failed as expected"; \
	fi

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
FAST_SIGNOFF_CONFIG := signoff/wakatipu_tlr_fast.toml
FAST_SIGNOFF_OUT    := build/signoff/$(TOP)_fast

.PHONY: fast-signoff fast-layout fast-checks fast-release
fast-signoff: fast-src fast-synth fast-gds
	taskset -c $(FAST_CPU_SET) signoff run $(FAST_SIGNOFF_CONFIG) -j $(FAST_CORES) $(SIGNOFF_FLAGS) --out $(FAST_SIGNOFF_OUT)

# Layout and hand-off views of the grade
fast-layout: fast-src fast-synth fast-gds
	$(MAKE) --no-print-directory handoff-fast

# Sign-off and the own checks of the grade, each run even when an earlier one
# fails. The frozen check reads revision A's routed DEF, so revision A is laid
# out first.
fast-checks: fast-src
	status=0; \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	$(MAKE) --no-print-directory fast-equiv || status=1; \
	$(MAKE) --no-print-directory fast-scan || status=1; \
	$(MAKE) --no-print-directory fast-targets || status=1; \
	exit $$status

fast-release: fast-layout
	status=0; \
	$(MAKE) --no-print-directory gds || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory fast-lef-pins || status=1; \
	$(MAKE) --no-print-directory check-negative-lef-pins || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Coverage, mutants and gate-level simulation
# -----------------------------------------------------------------------------
# As for revision C, on every run but the latency run, at the grade's period
MEASURE_OUT_FAST := build/signoff/measure_fast
GATES_OUT_FAST   := build/signoff/gates_fast

.PHONY: measure-function-fast measure-gates-fast
measure-function-fast: fast-src
	@mkdir -p build/measure_fast
	python3 scripts/drop_runs.py $(FAST)/design.json build/measure_fast/design.json +test=latency
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_fast_measure.toml --only coverage,mutants -j 4 \
	    --out $(MEASURE_OUT_FAST)

measure-gates-fast: fast-src
	@mkdir -p build/measure_fast
	python3 scripts/drop_runs.py $(FAST)/design.json build/measure_fast/design.json +test=latency
	$(MEASURE_PIN) signoff run signoff/wakatipu_tlr_fast_measure.toml --only gatesim -j 4 \
	    --out $(GATES_OUT_FAST)

# -----------------------------------------------------------------------------
# Hand-off views and picture
# -----------------------------------------------------------------------------
$(eval $(call revision_views,fast,$(FAST_RESULTS),fast_))


doc/layout_fast.png: $(FAST_RESULTS)/6_final.def flow/picture.tcl flow/spare_marks.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(FAST)/routed.png PICTURE_ROUTED=1 PICTURE_AREA='0 0 259.578 194.670' \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FAST)/routed_picture.log 2>&1
	tclsh flow/spare_marks.tcl $< 194.670 0.25 $(FAST)/spare_marks.txt
	convert $(FAST)/routed.png -draw "$$(cat $(FAST)/spare_marks.txt)" -resize 720x -colors 64 $@

# The sub-make of the grade's stages makes these, with the rules of the
# Makefile's own stages.
ifneq ($(BUILD),$(FAST))
$(addprefix $(FAST_RESULTS)/6_final.,odb def v spef gds sdc): ;
endif

# -----------------------------------------------------------------------------
# SRAM timing sensitivity
# -----------------------------------------------------------------------------
# The SRAM views are typical only. The routed grade is timed at SS with the
# SRAMs' setup checks derated by 10% as well, and their clock-to-output taken
# 1.33 and 1.50 times the typical view's, the slowdown of the standard cells
# from TT to SS.
SENSITIVITY     := $(FAST)/sensitivity
FAST_ROUTED_SPEF := $(FAST_RESULTS)/5_2_route_eco.spef
SRAM_CELLS  := [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

.PHONY: fast-sram-sensitivity
fast-sram-sensitivity:
	@mkdir -p $(SENSITIVITY)
	@for late in 1.10 1.33 1.50; do \
	    printf '%s\n' "source $(FAST_SDC)" \
	        "set_timing_derate -late $$late -cell_delay $(SRAM_CELLS)" \
	        "set_timing_derate -late 1.10 -cell_check $(SRAM_CELLS)" > $(SENSITIVITY)/sram_$$late.sdc; \
	    CLASS_DB=$(FAST_RESULTS)/6_final.odb CLASS_SPEF=$(FAST_ROUTED_SPEF) CLASS_LIBS='$(SYNTH_LIBS)' \
	    CLASS_SDC=$(SENSITIVITY)/sram_$$late.sdc CLASS_OUT=$(SENSITIVITY)/classes_$$late.txt \
	        taskset -c $(FAST_CPU_SET) $(LAYOUT_CMD) flow/path_classes.tcl > $(SENSITIVITY)/$$late.log 2>&1 \
	        || { tail -5 $(SENSITIVITY)/$$late.log; exit 1; }; \
	    echo "SRAM clock-to-output x$$late:"; grep -e 'SRAM' -e '^Any' $(SENSITIVITY)/classes_$$late.txt; \
	done

# -----------------------------------------------------------------------------
# Routed timing by class
# -----------------------------------------------------------------------------
# The worst setup path of each class on the routed grade at each corner, on
# the wires that the routed stage extracts with OpenROAD, as sign-off does.
# The final stage's own SPEF gave the worst path 19 ps less at SS.
FAST_CLASSES = $(FAST_MAKE) path-classes CLASS_DB=$(FAST_RESULTS)/6_final.odb CLASS_SPEF=$(FAST_ROUTED_SPEF)

.PHONY: fast-routed-classes
fast-routed-classes: fast-src
	$(FAST_CLASSES) CLASS_LIBS='$(SYNTH_LIBS)' CLASS_OUT=$(FAST)/classes/final_ss.txt
	$(FAST_CLASSES) CLASS_LIBS='$(TT_LIBS) $(MACRO_LIBS)' CLASS_OUT=$(FAST)/classes/final_tt.txt
	$(FAST_CLASSES) CLASS_LIBS='$(FF_LIBS)' CLASS_OUT=$(FAST)/classes/final_ff.txt

# -----------------------------------------------------------------------------
# Spare cells of the grade
# -----------------------------------------------------------------------------
.PHONY: fast-spare-inventory
fast-spare-inventory:
	@mkdir -p $(FAST)/spares
	INVENTORY_DB=$(FAST_RESULTS)/6_final.odb INVENTORY_OUT=$(FAST)/spares/fast.txt \
	    taskset -c $(FAST_CPU_SET) $(LAYOUT_CMD) scripts/spare_inventory.tcl > $(FAST)/spares/fast.log 2>&1 \
	    || { tail -5 $(FAST)/spares/fast.log; exit 1; }
	@tail -n 1 $(FAST)/spares/fast.log

# The same classes on revision C at 1.1 GHz, for comparison, on the wires that
# its ECO stage extracts
REVC_CLASSES = $(MAKE) --no-print-directory path-classes CLASS_DB=$(REVC_RESULTS)/6_final.odb \
                 CLASS_SPEF=$(REVC_RESULTS)/6_final.spef

.PHONY: revc-routed-classes
revc-routed-classes:
	$(REVC_CLASSES) CLASS_LIBS='$(SYNTH_LIBS)' CLASS_OUT=$(REVC)/classes/final_ss.txt
	$(REVC_CLASSES) CLASS_LIBS='$(TT_LIBS) $(MACRO_LIBS)' CLASS_OUT=$(REVC)/classes/final_tt.txt
	$(REVC_CLASSES) CLASS_LIBS='$(FF_LIBS)' CLASS_OUT=$(REVC)/classes/final_ff.txt
