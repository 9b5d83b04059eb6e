# =============================================================================
# eco.mk  Revision B, a functional ECO on revision A's routed database
# =============================================================================

REVB          := build/revb
REVB_SRC      := $(REVB)/src
REVB_RTL_LIST := $(REVB_SRC)/files.f
REVB_PATCH    := eco/revision_b.patch
REVB_SYNTH    := $(REVB)/synth
REVB_RESULTS  := $(REVB)/results
REVB_FINAL    := $(REVB_RESULTS)/6_final.odb
REVB_BUDGET   := 400

# Revision A's routed database is the start. Another run may be named with
# REVA_RESULTS, whose 6_final.odb, .sdc and .def are read.
REVA_RESULTS  ?= $(RESULTS)
REVA_DB       := $(REVA_RESULTS)/6_final.odb
REVA_SDC      := $(REVA_RESULTS)/6_final.sdc
REVA_DEF      := $(REVA_RESULTS)/6_final.def

REVB_ORFS = $(ORFS) NUM_CORES=1 WORK_HOME=$(CURDIR)/$(REVB)/orfs \
              RESULTS_DIR=$(CURDIR)/$(REVB_RESULTS) REPORTS_DIR=$(CURDIR)/$(REVB)/reports \
              LOG_DIR=$(CURDIR)/$(REVB)/logs OBJECTS_DIR=$(CURDIR)/$(REVB)/objects

.PHONY: revb revb-src revb-synth revb-eco revb-gds revb-count revb-equiv revb-scan revb-targets check-negative-eco check-negative-eco-cut

revb: revb-synth revb-eco revb-gds revb-count revb-equiv revb-scan

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The frozen RTL stays as it is, and the patch is applied to a copy.
REVA_RTL ?= rtl

$(REVB_RTL_LIST): $(REVB_PATCH) $(wildcard $(REVA_RTL)/*)
	rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
	cp -r $(REVA_RTL) $(REVB_SRC)/rtl
	patch -p1 -d $(REVB_SRC) --no-backup-if-mismatch < $(REVB_PATCH)
	sed -e 's|^rtl/|$(REVB_SRC)/rtl/|' $(REVB_SRC)/rtl/files.f > $@

revb-src: $(REVB_RTL_LIST) $(REVB)/design.json

# Revision B's design description for sign-off names the patched copy.
$(REVB)/design.json: design.json $(REVB_RTL_LIST)
	sed -e 's|"rtl/|"$(REVB_SRC)/rtl/|' design.json > $@

# -----------------------------------------------------------------------------
# Reference synthesis
# -----------------------------------------------------------------------------
# The layout is not built from this netlist. It is the equivalence reference
# of sign-off and the source of the hints for the equivalence check.
# The variables are private, so that no prerequisite is built with them.
$(REVB_SYNTH)/$(TOP).v: private RTL_LIST  = $(REVB_RTL_LIST)
$(REVB_SYNTH)/$(TOP).v: private SYNTH_DIR = $(REVB_SYNTH)
$(REVB_SYNTH)/$(TOP).v: $(REVB_RTL_LIST) $(SDC_FILES) $(SYNTH_SCRIPT)
	@mkdir -p $(REVB_SYNTH)
	$(PIN) $(SYNTH_CMD) > $(REVB_SYNTH)/synth.log 2>&1 || { tail -20 $(REVB_SYNTH)/synth.log; exit 1; }

revb-synth: $(REVB_SYNTH)/$(TOP).v

# Revision B's sign-off reads its design description and reference netlist.
signoff: $(REVB)/design.json $(REVB_SYNTH)/$(TOP).v

# -----------------------------------------------------------------------------
# Patch, placement, routing and fill
# -----------------------------------------------------------------------------
ECO_SCRIPTS := flow/eco_revision_b.tcl flow/eco_netlist.tcl

$(REVB_FINAL) $(REVB_RESULTS)/6_final.def $(REVB_RESULTS)/6_final.v $(REVB_RESULTS)/6_final.sdc \
$(REVB_RESULTS)/6_final.spef &: $(REVA_DB) $(REVA_SDC) $(ECO_SCRIPTS)
	rm -rf $(REVB_RESULTS) $(REVB)/reports $(REVB)/logs
	mkdir -p $(REVB_RESULTS) $(REVB)/reports $(REVB)/logs
	$(REVB_ORFS) ECO_START_DB=$(abspath $(REVA_DB)) ECO_START_SDC=$(abspath $(REVA_SDC)) \
	    RUN_SCRIPT=flow/eco_revision_b.tcl RUN_LOG_NAME_STEM=eco run > /dev/null
	@grep -q '^ECO stage complete' $(REVB)/logs/eco.log || { tail -20 $(REVB)/logs/eco.log; exit 1; }
	@grep -e '^New cells' -e '^Tied' -e '^Final' $(REVB)/logs/eco.log

revb-eco: $(REVB_FINAL)

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def
	$(REVB_ORFS) do-gds > $(REVB)/logs/gds.log 2>&1 || { tail -20 $(REVB)/logs/gds.log; exit 1; }

revb-gds: $(REVB_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Cell budget
# -----------------------------------------------------------------------------
revb-count: $(REVB_FINAL) $(REVA_DEF)
	COUNT_START_DEF=$(REVA_DEF) COUNT_DB=$(REVB_FINAL) COUNT_LIMIT=$(REVB_BUDGET) \
	    $(PIN) $(LAYOUT_CMD) scripts/eco_count.tcl

# The count must fail on a patch that moves more cells than the budget.
ECO_NEGATIVE := $(CHECKS)/negative/eco

check-negative-eco: $(REVA_DB) $(REVA_DEF)
	@rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)
	@COUNT_START_DEF=$(REVA_DEF) CASE_DB=$(REVA_DB) CASE_OUT=$(ECO_NEGATIVE)/over_budget.odb \
	    $(PIN) $(LAYOUT_CMD) tests/cases/eco_over_budget.tcl > $(ECO_NEGATIVE)/case.log 2>&1 \
	    || { echo "negative: the over-budget case was not built"; tail -5 $(ECO_NEGATIVE)/case.log; exit 1; }
	@if COUNT_START_DEF=$(REVA_DEF) COUNT_DB=$(ECO_NEGATIVE)/over_budget.odb COUNT_LIMIT=$(REVB_BUDGET) \
	        $(PIN) $(LAYOUT_CMD) scripts/eco_count.tcl > $(ECO_NEGATIVE)/count.log 2>&1; then \
	    echo "negative: the cell count passed a patch over the budget"; status=1; \
	elif grep -q '^ECO-COUNT FAIL' $(ECO_NEGATIVE)/count.log; then \
	    echo "negative: the cell count failed on the budget as expected"; status=0; \
	else \
	    echo "negative: the cell count failed for another reason"; status=1; \
	fi; \
	sed 's/^/    | /' $(ECO_NEGATIVE)/count.log; \
	exit $$status

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The new registers lengthen three chains, whose lengths and polarities are
# traced again from revision B's netlist.
revb-scan: $(REVB_RESULTS)/6_final.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(REVB_RESULTS)/6_final.v SCAN_DIR=$(REVB)/checks/scan

# The patch must stop on a zmax select that the covered flag does not decide.
ECO_NEGATIVE_CUT := $(CHECKS)/negative/eco_cut

check-negative-eco-cut: $(REVA_DB) $(REVA_SDC)
	@rm -rf $(ECO_NEGATIVE_CUT) && mkdir -p $(ECO_NEGATIVE_CUT)/results $(ECO_NEGATIVE_CUT)/logs
	@CASE_DB=$(REVA_DB) CASE_OUT=$(abspath $(ECO_NEGATIVE_CUT))/start.odb \
	    $(PIN) $(LAYOUT_CMD) tests/cases/eco_covered_undecided.tcl > $(ECO_NEGATIVE_CUT)/case.log 2>&1 \
	    || { echo "negative: the undecided cut case was not built"; tail -5 $(ECO_NEGATIVE_CUT)/case.log; exit 1; }
	@if $(ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(ECO_NEGATIVE_CUT))/orfs \
	        RESULTS_DIR=$(abspath $(ECO_NEGATIVE_CUT))/results REPORTS_DIR=$(abspath $(ECO_NEGATIVE_CUT))/reports \
	        LOG_DIR=$(abspath $(ECO_NEGATIVE_CUT))/logs OBJECTS_DIR=$(abspath $(ECO_NEGATIVE_CUT))/objects \
	        ECO_START_DB=$(abspath $(ECO_NEGATIVE_CUT))/start.odb ECO_START_SDC=$(abspath $(REVA_SDC)) \
	        RUN_SCRIPT=flow/eco_revision_b.tcl RUN_LOG_NAME_STEM=eco run > /dev/null 2>&1; then \
	    echo "negative: the patch ran on an undecided zmax select"; status=1; \
	elif grep -q 'zmax of tile 0, but its net is not decided' $(ECO_NEGATIVE_CUT)/logs/eco.log; then \
	    echo "negative: the patch stopped on the undecided zmax select as expected"; status=0; \
	else \
	    echo "negative: the patch stopped for another reason"; status=1; \
	fi; \
	grep -e '^Error' -e '^Covered' $(ECO_NEGATIVE_CUT)/logs/eco.log $(ECO_NEGATIVE_CUT)/case.log | sed 's/^/    | /'; \
	exit $$status

# -----------------------------------------------------------------------------
# Equivalence of the routed netlist with the revision B RTL
# -----------------------------------------------------------------------------
# The variables are private: inherited, they would give revision A's
# synthesis, a prerequisite of the routed database, revision B's file list.
revb-equiv: private RTL_LIST  = $(REVB_RTL_LIST)
revb-equiv: private EQUIV_DIR = $(realpath $(REVB))/equiv
revb-equiv: $(REVB_RESULTS)/6_final.v $(REVB_SYNTH)/$(TOP).v
	rm -rf $(REVB)/equiv && mkdir -p $(REVB)/equiv/in
	$(PIN) $(REF_CMD) > $(REVB)/equiv/reference.log 2>&1 || { tail -20 $(REVB)/equiv/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/\boutput(\s*\[15:0\]\s*)scan_out;/wire$$1scan_out;/' \
	    $(REVB_RESULTS)/6_final.v > $(EQUIV_IN)/netlist.v
	cp -r $(REVB_SYNTH)/stages $(EQUIV_IN)/stages
	sed -e "s|TOP|$(TOP)|g" -e "s|THREADS|$(NUM_CORES)|" \
	    -e "s|LIBERTY|$(shell echo $(SYNTH_LIBS) | sed 's/ /, /g')|" $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIV_CMD) > equiv.out 2>&1; status=$$?; tail -5 equiv.out; exit $$status

# -----------------------------------------------------------------------------
# Routed layout picture of revision B, drawn as revision A's
# -----------------------------------------------------------------------------
doc/layout_b.png: $(REVB_RESULTS)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(REVB)/routed.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(REVB)/routed_picture.log 2>&1
	convert $(REVB)/routed.png -resize 720x -colors 64 $@

# -----------------------------------------------------------------------------
# Targets of revision B
# -----------------------------------------------------------------------------
# The floorplan is revision A's, since revision B keeps it.
revb-targets: $(REVB_FINAL) $(REVB_RESULTS)/6_final.def
	@$(MAKE) --no-print-directory check-targets CLOCK_DB=$(REVB_FINAL) CLOCK_SPEF=$(REVB_RESULTS)/6_final.spef \
	    TARGETS_LAYOUT_DEF=$(REVB_RESULTS)/6_final.def TARGETS_ROUTED_DEF=$(REVB_RESULTS)/6_final.def
