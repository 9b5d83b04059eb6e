# =============================================================================
# checks.mk  Scan, reset and target checks of the block
# =============================================================================

include tools/checks_tools.mk

TOP      ?= wakatipu_tlr
VIEWS    ?= build/flow/views
RESULTS  ?= build/flow/orfs/results/asap7/$(TOP)/base
RTL_LIST ?= rtl/files.f
CHECKS   := build/checks
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
MODELS   := models/tlr_probe_pkg.sv models/fakeram7_64x256.sv models/fakeram_256x128.sv
CHECK_SEED ?= 1

# Latest stage present, in flow order from the last
latest = $(firstword $(wildcard $(RESULTS)/6_final.$(1) \
             $(foreach stage,final routed cts placed,$(VIEWS)/$(TOP)_$(stage).$(1))))

.PHONY: check-scan check-reset-x check-targets check-negative
.PHONY: check-cell-models reset-x-netlist reset-x-rtl clock-arrivals floorplan-view

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
CELL_MODELS := $(CHECKS)/cells

check-cell-models:
	@tclsh scripts/sim_cells.tcl $(KIT_DIR)/verilog/stdcell $(CELL_MODELS)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
SCAN_NETLIST ?= $(call latest,v)
SCAN_DIR     ?= $(CHECKS)/scan

check-scan: check-cell-models
	@test -n "$(SCAN_NETLIST)" -a -f "$(SCAN_NETLIST)" || { echo "check-scan: no netlist '$(SCAN_NETLIST)'"; exit 1; }
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "check-scan: $(SCAN_NETLIST)"
	@tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh
	@printf '%s\n' +incdir+$(SCAN_DIR) scripts/scan_shift_tb.sv \
	    "$(FOUR_STATE_FILELIST) $(CELL_MODELS)/cells.f" $(MODELS) $(SCAN_NETLIST) > $(SCAN_DIR)/sim.f
	@$(FOUR_STATE_SIM) $(FOUR_STATE_OPTS) $(FOUR_STATE_FILELIST) $(SCAN_DIR)/sim.f \
	    $(FOUR_STATE_TOP) scan_shift_tb $(FOUR_STATE_SEED) $(CHECK_SEED) > $(SCAN_DIR)/sim.log 2>&1; \
	    status=$$?; grep -e '^scan-shift' -e '^SCAN-SHIFT' $(SCAN_DIR)/sim.log; \
	    test $$status -eq 0 && grep -q '^SCAN-SHIFT PASS' $(SCAN_DIR)/sim.log \
	    || { echo "check-scan: failed, see $(SCAN_DIR)/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Control outputs after reset
# -----------------------------------------------------------------------------
RESET_X_NETLIST ?= build/flow/synth/$(TOP).v
RESET_X_DIR     ?= $(CHECKS)/reset_x

# Bench run on one design, by name and file list
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' scripts/reset_x_tb.sv $(2) > $(RESET_X_DIR)/$(1).f
	@$(FOUR_STATE_SIM) $(FOUR_STATE_OPTS) $(FOUR_STATE_FILELIST) $(RESET_X_DIR)/$(1).f \
	    $(FOUR_STATE_TOP) reset_x_tb $(FOUR_STATE_SEED) $(CHECK_SEED) > $(RESET_X_DIR)/$(1).log 2>&1; \
	    status=$$?; grep -e '^reset-x' -e '^RESET-X' $(RESET_X_DIR)/$(1).log | sed 's/^/$(1): /'; \
	    test $$status -eq 0 && grep -q '^RESET-X PASS' $(RESET_X_DIR)/$(1).log \
	    || { echo "check-reset-x: $(1) failed, see $(RESET_X_DIR)/$(1).log"; exit 1; }
endef

reset-x-netlist: check-cell-models
	@test -f "$(RESET_X_NETLIST)" || { echo "check-reset-x: no netlist '$(RESET_X_NETLIST)'"; exit 1; }
	$(call reset_x_run,netlist,"$(FOUR_STATE_FILELIST) $(CELL_MODELS)/cells.f" $(MODELS) $(RESET_X_NETLIST))

reset-x-rtl: check-cell-models
	$(call reset_x_run,rtl,$(CELL_MODELS)/sequential.v $(MODELS) \
	    $$(sed -e 's/\#.*//' -e 's|//.*||' $(RTL_LIST)))

check-reset-x: reset-x-netlist reset-x-rtl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
CLOCK_DB        ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb))
CLOCK_SPEF      ?= $(wildcard $(RESULTS)/6_final.spef)
CLOCK_ARRIVALS  := $(CHECKS)/targets/clock_arrivals.txt
FLOORPLAN_ODB   ?= $(RESULTS)/2_floorplan.odb
FLOORPLAN_VIEW  := $(CHECKS)/targets/floorplan.def

TARGETS_LIMITS        ?= signoff/$(TOP).limits.toml
TARGETS_FLOORPLAN_DEF ?= $(FLOORPLAN_VIEW)
TARGETS_LAYOUT_DEF    ?= $(call latest,def)
TARGETS_ROUTED_DEF    ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(VIEWS)/$(TOP)_final.def \
                           $(VIEWS)/$(TOP)_routed.def))
TARGETS_ARRIVALS      ?= $(CLOCK_ARRIVALS)
TARGETS_LEFS          := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                         $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram_256x128.lef

# The arrival report and the floorplan DEF are made afresh from the layout
# databases, or removed where there is none, so that a stale one never passes.
clock-arrivals:
	@mkdir -p $(dir $(CLOCK_ARRIVALS))
	@rm -f $(CLOCK_ARRIVALS)
	@if [ -n "$(CLOCK_DB)" ]; then \
	    ARRIVAL_DB=$(CLOCK_DB) ARRIVAL_LIBS='$(SYNTH_LIBS)' ARRIVAL_SDC=$(SDC) \
	    ARRIVAL_SPEF=$(CLOCK_SPEF) ARRIVAL_OUT=$(CLOCK_ARRIVALS) \
	    $(CHECK_LAYOUT_CMD) scripts/clock_arrivals.tcl > $(CHECKS)/targets/clock_arrivals.log 2>&1 \
	    || { rm -f $(CLOCK_ARRIVALS); echo "check-targets: clock arrivals failed, see $(CHECKS)/targets/clock_arrivals.log"; }; \
	else \
	    echo "check-targets: no database with a clock tree under $(RESULTS)"; \
	fi

floorplan-view:
	@mkdir -p $(dir $(FLOORPLAN_VIEW))
	@rm -f $(FLOORPLAN_VIEW)
	@if [ -f "$(FLOORPLAN_ODB)" ]; then \
	    VIEW_DB=$(FLOORPLAN_ODB) VIEW_DEF=$(FLOORPLAN_VIEW) \
	    $(CHECK_LAYOUT_CMD) flow/write_views.tcl > $(CHECKS)/targets/floorplan_view.log 2>&1 \
	    || { rm -f $(FLOORPLAN_VIEW); echo "check-targets: floorplan DEF failed, see $(CHECKS)/targets/floorplan_view.log"; }; \
	else \
	    echo "check-targets: no floorplan database $(FLOORPLAN_ODB)"; \
	fi

ifeq ($(TARGETS_ARRIVALS),$(CLOCK_ARRIVALS))
check-targets: clock-arrivals
endif
ifeq ($(TARGETS_FLOORPLAN_DEF),$(FLOORPLAN_VIEW))
check-targets: floorplan-view
endif

check-targets:
	@TARGETS_LIMITS=$(TARGETS_LIMITS) TARGETS_LEFS='$(TARGETS_LEFS)' TARGETS_LEAKAGE_LIBS='$(TT_LIBS)' \
	    TARGETS_FLOORPLAN_DEF=$(TARGETS_FLOORPLAN_DEF) TARGETS_LAYOUT_DEF=$(TARGETS_LAYOUT_DEF) \
	    TARGETS_ROUTED_DEF=$(TARGETS_ROUTED_DEF) TARGETS_ARRIVALS=$(TARGETS_ARRIVALS) \
	    tclsh scripts/check_targets.tcl

# -----------------------------------------------------------------------------
# Each check on its bad input
# -----------------------------------------------------------------------------
# Every check must fail here, and for the fault the case holds. The inner
# output is indented so that its closing lines are not read as this run's.
NEGATIVE := $(CHECKS)/negative
CASES    := tests/cases

check-negative: $(PLACED_DEF)
	@rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)
	@passed=0; failed=0; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(CASES)/scan_enable_missing.v \
	        SCAN_DIR=$(NEGATIVE)/scan > $(NEGATIVE)/scan.log 2>&1; then \
	    echo "negative: check-scan passed a broken chain"; failed=$$((failed + 1)); \
	elif grep -q '^scan-shift: chain  6 .* wrong' $(NEGATIVE)/scan.log; then \
	    echo "negative: check-scan failed on chain 6 as expected"; passed=$$((passed + 1)); \
	else \
	    echo "negative: check-scan failed for another reason"; failed=$$((failed + 1)); \
	fi; \
	sed 's/^/    | /' $(NEGATIVE)/scan.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-netlist RESET_X_NETLIST=$(CASES)/reset_x_gated_skid.v \
	        RESET_X_DIR=$(NEGATIVE)/reset_x > $(NEGATIVE)/reset_x.log 2>&1; then \
	    echo "negative: check-reset-x passed an unknown bin_valid"; failed=$$((failed + 1)); \
	elif grep -q 'bin_valid is x' $(NEGATIVE)/reset_x.log; then \
	    echo "negative: check-reset-x failed on bin_valid as expected"; passed=$$((passed + 1)); \
	else \
	    echo "negative: check-reset-x failed for another reason"; failed=$$((failed + 1)); \
	fi; \
	sed 's/^/    | /' $(NEGATIVE)/reset_x.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets \
	        TARGETS_FLOORPLAN_DEF=$(CASES)/targets/floorplan_square.def \
	        TARGETS_LAYOUT_DEF=$(CASES)/targets/layout_slvt_banks.def \
	        TARGETS_ROUTED_DEF=$(CASES)/targets/routed_m9.def \
	        TARGETS_ARRIVALS=$(CASES)/targets/arrivals_skewed.txt > $(NEGATIVE)/targets.log 2>&1; then \
	    echo "negative: check-targets passed bad inputs"; failed=$$((failed + 1)); \
	elif grep -q '^0 passed, [1-9][0-9]* failed' $(NEGATIVE)/targets.log; then \
	    echo "negative: check-targets failed every target as expected"; passed=$$((passed + 1)); \
	else \
	    echo "negative: check-targets passed some target on bad inputs"; failed=$$((failed + 1)); \
	fi; \
	sed 's/^/    | /' $(NEGATIVE)/targets.log; \
	sed -e '/g_bank\\\[0\\\]\.u_depth_ram\.u_fakeram fakeram_256x128/s/) FN ;/) N ;/' \
	    $(PLACED_DEF) > $(NEGATIVE)/placed_bank_turned.def; \
	sed -e 's/^\(export MAX_ROUTING_LAYER *= *\)M7/\1M9/' flow/config.mk > $(NEGATIVE)/config_m9.mk; \
	if PLACED_DEF=$(NEGATIVE)/placed_bank_turned.def FLOW_CONFIG=$(NEGATIVE)/config_m9.mk \
	        openroad -no_splash -exit scripts/check_floorplan.tcl > $(NEGATIVE)/floorplan.log 2>&1; then \
	    echo "negative: check-floorplan passed a turned bank and routing to M9"; failed=$$((failed + 1)); \
	elif grep -q 'not MY and R0' $(NEGATIVE)/floorplan.log && grep -q 'routing ends on M9' $(NEGATIVE)/floorplan.log; then \
	    echo "negative: check-floorplan failed on the bank and the layer as expected"; passed=$$((passed + 1)); \
	else \
	    echo "negative: check-floorplan failed for another reason"; failed=$$((failed + 1)); \
	fi; \
	sed 's/^/    | /' $(NEGATIVE)/floorplan.log; \
	echo "negative: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
