# =============================================================================
# Makefile  Block build from RTL to layout, and the CI flow
# =============================================================================

TOP       := wakatipu_tlr
RTL_LIST  ?= rtl/files.f
SDC       := constraints/func.sdc
BUILD     := build/flow
FLOW_CONFIG       := flow/config.mk
FLOW_CONFIG_FILES := flow/config.mk
NUM_CORES := 8
CPU_SET   ?= 0-7
PIN       := taskset -c $(CPU_SET)

include tools/tools.mk

RTL_SOURCES = $(shell sed -e 's/\#.*//' -e 's|//.*||' $(RTL_LIST))
FLOW_TCL    = $(wildcard flow/*.tcl)
SDC_FILES   = constraints/func.sdc constraints/shift.sdc constraints/wakatipu_tlr.sdc

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds a hash of the files and settings that its stage reads, and
# is rewritten only when that hash changes. The third argument names stages
# that must be built first, and the fifth the sections of flow/config.mk that
# the stage reads.
STAMPS := $(BUILD)/stamps

config_sections = awk -v want='^\# ($(1))' \
    '{ line[NR] = $$$$0 } END { for (i = 1; i <= NR; i++) { \
       if (line[i] ~ /^\# [A-Z]/ && line[i-1] ~ /^\# ---/ && line[i+1] ~ /^\# ---/) on = (line[i] ~ want); \
       if (on) print line[i] } }' $(FLOW_CONFIG_FILES)

define content_stamp
$(STAMPS)/$(1).sha: FORCE $(3)
	@mkdir -p $$(@D)
	@{ cat $(2) | sha256sum; echo '$(4)'; $(if $(5),$(call config_sections,$(5)) | sha256sum;) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stamp $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(eval $(call content_stamp,synth,$$(RTL_LIST) $$(RTL_SOURCES) $$(SDC_FILES) $$(SYNTH_SCRIPT),,$$(SYNTH_CMD)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(PIN) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "cells, " $(SYNTH_DIR)/synth.log | head -1

.PHONY: synth
synth: $(SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
ORFS_WORK := $(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/asap7/$(TOP)/base
LOGS      := $(ORFS_WORK)/logs/asap7/$(TOP)/base
REPORTS   := $(ORFS_WORK)/reports/asap7/$(TOP)/base
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS       = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
               NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(LAYOUT_VARS)

FLOORPLAN_HOOKS := flow/outline.tcl flow/pins.tcl flow/macro_layout.tcl flow/macro_place.tcl \
                   flow/check_macros.tcl flow/pdn.tcl flow/check_supply.tcl flow/scan_swap.tcl \
                   flow/parasitics.tcl flow/route_layers.tcl flow/spare_cells.tcl
PLACE_HOOKS     := flow/spare_clocks.tcl flow/scan_stitch.tcl flow/mouth_strips_off.tcl
CTS_HOOKS       := flow/macro_clocks_off.tcl flow/post_cts.tcl flow/scan_reorder.tcl
ROUTE_HOOKS     := flow/eco_timing.tcl flow/annotate_routes.tcl flow/extract_routes.tcl flow/hold_trim.tcl flow/vt_recover.tcl \
                   flow/port_setup.tcl
FINISH_HOOKS    := flow/final_rc.tcl
FLOORPLAN_EXTRA :=

FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB     := $(RESULTS)/3_6_place_repair_timing.odb
CTS_DB       := $(RESULTS)/4_cts.odb
GRT_DB       := $(RESULTS)/5_1_grt.odb
ROUTE_DB     := $(RESULTS)/5_route.odb
FINAL_DB     := $(RESULTS)/6_final.odb
FINAL_GDS    := $(RESULTS)/6_final.gds

$(eval $(call content_stamp,floorplan,$$(FLOORPLAN_HOOKS) $$(FLOORPLAN_EXTRA) $$(SDC_FILES) $$(SYNTH_NETLIST),$$(SYNTH_NETLIST),$$(DONT_USE),Netlist|Floorplan))
$(eval $(call content_stamp,place,$$(STAMPS)/floorplan.sha $$(PLACE_HOOKS),$$(FLOORPLAN_DB),,Placement))
$(eval $(call content_stamp,cts,$$(STAMPS)/place.sha $$(CTS_HOOKS),$$(PLACE_DB),,Clock tree))
$(eval $(call content_stamp,grt,$$(STAMPS)/cts.sha,$$(CTS_DB),,Global route))
$(eval $(call content_stamp,route,$$(STAMPS)/grt.sha $$(ROUTE_HOOKS),$$(GRT_DB),,Detailed route))
$(eval $(call content_stamp,finish,$$(STAMPS)/route.sha $$(FINISH_HOOKS),$$(ROUTE_DB),,Finishing))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(PLACE_DB): $(STAMPS)/place.sha
	$(ORFS) do-place do-3_6_place_repair_timing

# The tree starts from the repaired placement, not the flow's plain copy.
$(CTS_DB): $(STAMPS)/cts.sha
	cp $(PLACE_DB) $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global route writes congestion reports only where edges overflow, so those
# of an earlier run are taken out first.
$(GRT_DB): $(STAMPS)/grt.sha
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt

$(ROUTE_DB): $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_DB) $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef &: $(STAMPS)/finish.sha
	$(ORFS) do-finish

$(FINAL_GDS): $(RESULTS)/6_final.def
	$(ORFS) do-gds

.PHONY: floorplan place cts grt route finish gds
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)

# -----------------------------------------------------------------------------
# Views of the placed design
# -----------------------------------------------------------------------------
VIEWS        := $(BUILD)/views
PLACED_DEF   := $(VIEWS)/$(TOP)_placed.def
PLACED_V     := $(VIEWS)/$(TOP)_placed.v
FLOORPLAN_DEF := $(VIEWS)/$(TOP)_floorplan.def

$(FLOORPLAN_DEF): $(FLOORPLAN_DB)
	@mkdir -p $(VIEWS)
	VIEW_DB=$(FLOORPLAN_DB) VIEW_DEF=$@ $(PIN) $(LAYOUT_CMD) flow/write_views.tcl > $(VIEWS)/floorplan_views.log 2>&1

$(PLACED_DEF) $(PLACED_V) &: $(PLACE_DB)
	@mkdir -p $(VIEWS)
	VIEW_DB=$(PLACE_DB) VIEW_DEF=$(PLACED_DEF) VIEW_NETLIST=$(PLACED_V) \
	    $(PIN) $(LAYOUT_CMD) flow/write_views.tcl > $(VIEWS)/placed_views.log 2>&1

.PHONY: views picture
views: $(FLOORPLAN_DEF) $(PLACED_DEF)

picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
include handoff.mk

# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------
# Routed layout picture for the documents, drawn at full size so that the
# cells show, with the spare clusters marked, then reduced
doc/layout.png: $(RESULTS)/6_final.def flow/picture.tcl flow/spare_marks.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/routed.png PICTURE_ROUTED=1 PICTURE_AREA='0 0 259.578 194.670' \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1
	tclsh flow/spare_marks.tcl $< 194.670 0.25 $(BUILD)/spare_marks.txt
	convert $(BUILD)/routed.png -draw "$$(cat $(BUILD)/spare_marks.txt)" -resize 720x -colors 64 $@

# Overflowed gcell edges at the end of global route, marked on the layout of
# that stage and reduced for the run records
GRT_DEF := $(VIEWS)/$(TOP)_grt.def

$(GRT_DEF): $(GRT_DB)
	@mkdir -p $(VIEWS)
	VIEW_DB=$(GRT_DB) VIEW_DEF=$@ $(PIN) $(LAYOUT_CMD) flow/write_views.tcl > $(VIEWS)/grt_views.log 2>&1

runs/congestion_grt.png: $(GRT_DEF) flow/picture.tcl flow/congestion_marks.tcl
	PICTURE_DEF=$(GRT_DEF) PICTURE_PNG=$(BUILD)/grt.png PICTURE_ROUTED=1 PICTURE_AREA='0 0 259.578 194.670' \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/grt_picture.log 2>&1
	tclsh flow/congestion_marks.tcl $(REPORTS)/congestion_post_recover_power.rpt $(LOGS)/5_1_grt.log \
	    194.670 0.25 $(BUILD)/grt_marks.txt
	convert $(BUILD)/grt.png -draw "$$(cat $(BUILD)/grt_marks.txt)" -resize 720x -colors 64 $@

# -----------------------------------------------------------------------------
# Hold buffers by cause
# -----------------------------------------------------------------------------
# Every hold buffer of the routed layout, with the stage that added it and the
# class of the shortest path through it at the fast corner
HOLD_RESULTS ?= $(RESULTS)
HOLD_REPORT  ?= $(BUILD)/hold_buffers
HOLD_STAGES  := 3_6_place_repair_timing 4_cts 5_1_grt

.PHONY: hold-buffers
hold-buffers:
	@rm -rf $(HOLD_REPORT) && mkdir -p $(HOLD_REPORT)
	@for stage in $(HOLD_STAGES); do \
	    HOLD_DB=$(HOLD_RESULTS)/$$stage.odb HOLD_LIST_OUT=$(HOLD_REPORT)/$$stage.txt \
	        $(PIN) $(LAYOUT_CMD) scripts/hold_buffers.tcl > $(HOLD_REPORT)/$$stage.log 2>&1 \
	        || { echo "hold-buffers: $$stage failed, see $(HOLD_REPORT)/$$stage.log"; exit 1; }; \
	done
	@HOLD_DB=$(HOLD_RESULTS)/6_final.odb HOLD_LIBS='$(FF_LIBS)' HOLD_SDC=$(SDC) \
	    HOLD_SPEF=$(HOLD_RESULTS)/6_final.spef HOLD_OUT=$(HOLD_REPORT)/hold_buffers.tsv \
	    HOLD_STAGES='place $(HOLD_REPORT)/3_6_place_repair_timing.txt tree $(HOLD_REPORT)/4_cts.txt grt $(HOLD_REPORT)/5_1_grt.txt' \
	    $(PIN) $(LAYOUT_CMD) scripts/hold_buffers.tcl > $(HOLD_REPORT)/classify.log 2>&1 \
	    || { echo "hold-buffers: classification failed, see $(HOLD_REPORT)/classify.log"; exit 1; }
	@sed -n '/^class /,/^cells total/p' $(HOLD_REPORT)/classify.log | tee $(HOLD_REPORT)/summary.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
.PHONY: check-constraints check-placed-constraints timing equiv early check-floorplan

check-constraints: $(SYNTH_NETLIST)
	CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_TOP=$(TOP) CHECK_LIBS='$(SYNTH_LIBS)' CHECK_SDC=$(SDC) \
	    $(PIN) $(LAYOUT_CMD) flow/check_constraints.tcl

check-placed-constraints: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) CHECK_LIBS='$(SYNTH_LIBS)' CHECK_SDC=$(SDC) \
	    $(PIN) $(LAYOUT_CMD) flow/check_constraints.tcl

timing: $(PLACE_DB)
	TIMING_DB=$(PLACE_DB) TIMING_LIBS='$(SYNTH_LIBS)' TIMING_SDC=$(SDC) TIMING_OUT=$(BUILD)/timing \
	    $(PIN) $(LAYOUT_CMD) flow/report_timing.tcl

# Worst setup path of each class at the slow corner, on a placed or routed
# stage
CLASS_DB   ?= $(PLACE_DB)
CLASS_SPEF ?=
CLASS_LIBS ?= $(SYNTH_LIBS)
CLASS_OUT  ?= $(BUILD)/classes/$(basename $(notdir $(CLASS_DB))).txt

.PHONY: path-classes
path-classes:
	@mkdir -p $(dir $(CLASS_OUT))
	CLASS_DB=$(CLASS_DB) CLASS_LIBS='$(CLASS_LIBS)' CLASS_SDC=$(SDC) CLASS_SPEF=$(CLASS_SPEF) CLASS_OUT=$(CLASS_OUT) \
	    $(PIN) $(LAYOUT_CMD) flow/path_classes.tcl > $(dir $(CLASS_OUT))/$(basename $(notdir $(CLASS_DB))).log 2>&1 \
	    || { tail -20 $(dir $(CLASS_OUT))/$(basename $(notdir $(CLASS_DB))).log; exit 1; }
	@cat $(CLASS_OUT)

EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_IN  = $(EQUIV_DIR)/in

EQUIV_NETLIST ?= $(PLACED_V)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(PIN) $(REF_CMD) > $(BUILD)/equiv/reference.log 2>&1 || { tail -20 $(BUILD)/equiv/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/\boutput(\s*\[15:0\]\s*)scan_out;/wire$$1scan_out;/' \
	    $(EQUIV_NETLIST) > $(EQUIV_IN)/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_IN)/stages
	sed -e "s|TOP|$(TOP)|g" -e "s|THREADS|$(NUM_CORES)|" \
	    -e "s|LIBERTY|$(shell echo $(SYNTH_LIBS) | sed 's/ /, /g')|" $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIV_CMD) > equiv.out 2>&1; status=$$?; tail -5 equiv.out; exit $$status

SIGNOFF_CONFIG ?= signoff/wakatipu_tlr.toml
SIGNOFF_OUT    ?= build/signoff/$(TOP)
SIGNOFF_CONFIG_B ?= signoff/wakatipu_tlr_b.toml
SIGNOFF_OUT_B    ?= build/signoff/$(TOP)_b
SIGNOFF_CONFIG_C ?= signoff/wakatipu_tlr_c.toml
SIGNOFF_OUT_C    ?= build/signoff/$(TOP)_c
# --record renews runs/signoff.csv from a release run
SIGNOFF_FLAGS    ?=

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOW_CONFIG=flow/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl
	PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every stage is rebuilt from its sources where they changed, then judged by
# the sign-off command and the project's own checks. Each part runs even when
# an earlier one fails, and the target fails if any did. The 1.2 GHz grade is
# laid out beside revision A and signed off beside the revisions, on cores of
# its own; after its layout, the same cores measure coverage and mutants of
# every level. Gate-level simulation of every level's netlists follows the
# sign-off runs, on all cores. The sources are made first and the grade's view
# check runs last, so that no two parts make one file at once.
FAST_LAYOUT_LOG      := build/fast_layout.log
FAST_CHECKS_LOG      := build/fast_checks.log
MEASURE_FUNCTION_LOG := build/measurements_function.log
MEASURE_GATES_LOG    := build/measurements_gates.log
SIDE_SLOTS           := 8-11 12-14

.PHONY: signoff signoff-revisions signoff-side
signoff:
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory fast-src revb-src || status=1; \
	$(MAKE) --no-print-directory signoff-side & side=$$!; \
	$(MAKE) --no-print-directory gds || status=1; \
	wait $$side || status=1; \
	$(MAKE) --no-print-directory fast-checks > $(FAST_CHECKS_LOG) 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory signoff-revisions || status=1; \
	wait $$fast || { echo "signoff: the 1.2 GHz grade's checks failed, see $(FAST_CHECKS_LOG)"; status=1; }; \
	grep -e '^SIGNOFF' -e 'PASS' -e 'FAIL' -e EQUIVALENT $(FAST_CHECKS_LOG); \
	$(MAKE) --no-print-directory measurements-gates > $(MEASURE_GATES_LOG) 2>&1 \
	    || { echo "signoff: a gate-level measurement failed, see $(MEASURE_GATES_LOG)"; status=1; }; \
	sed -s -n '/^== /,$$p' $(MEASURE_FUNCTION_LOG) $(MEASURE_GATES_LOG); \
	$(MAKE) --no-print-directory fast-lef-pins || status=1; \
	$(MAKE) --no-print-directory check-negative-lef-pins || status=1; \
	exit $$status

# The grade's layout, then coverage and mutants of every level, on the
# grade's cores
signoff-side:
	status=0; \
	$(MAKE) --no-print-directory fast-layout > $(FAST_LAYOUT_LOG) 2>&1 \
	    || { echo "signoff: the 1.2 GHz grade's layout failed, see $(FAST_LAYOUT_LOG)"; status=1; }; \
	$(MAKE) --no-print-directory measurements-function MEASURE_SLOTS='$(SIDE_SLOTS)' > $(MEASURE_FUNCTION_LOG) 2>&1 \
	    || { echo "signoff: a measurement of coverage or mutants failed, see $(MEASURE_FUNCTION_LOG)"; status=1; }; \
	$(MAKE) --no-print-directory check-negative-measure MEASURE_CPU_SET=$(firstword $(SIDE_SLOTS)) || status=1; \
	exit $$status

signoff-revisions: $(SYNTH_NETLIST) $(HANDOFF_VIEWS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-reset-x || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS)/6_final.v || status=1; \
	signoff run $(SIGNOFF_CONFIG_B) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_B) || status=1; \
	$(MAKE) revb-count || status=1; \
	$(MAKE) revb-equiv || status=1; \
	$(MAKE) revb-scan || status=1; \
	$(MAKE) revb-targets || status=1; \
	$(MAKE) check-negative-eco || status=1; \
	$(MAKE) check-negative-eco-cut || status=1; \
	$(MAKE) check-negative-eco-spares || status=1; \
	$(MAKE) check-negative-eco-hold || status=1; \
	$(MAKE) check-negative-eco-setup || status=1; \
	$(MAKE) spare-inventory || status=1; \
	$(MAKE) masks || status=1; \
	$(MAKE) check-negative-masks || status=1; \
	signoff run $(SIGNOFF_CONFIG_C) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_C) || status=1; \
	$(MAKE) revc-count || status=1; \
	$(MAKE) revc-equiv || status=1; \
	$(MAKE) revc-scan || status=1; \
	$(MAKE) revc-targets || status=1; \
	$(MAKE) revc-spare-inventory || status=1; \
	$(MAKE) revc-masks || status=1; \
	$(MAKE) erratum-runs || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# CI flow
# -----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow:
	$(MAKE) synth
	$(MAKE) check-constraints
	$(MAKE) place
	$(MAKE) check-placed-constraints
	$(MAKE) timing
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) -C model

.PHONY: clean
clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include ci.mk
include eco.mk
include masks.mk
include revc.mk
include fast.mk
