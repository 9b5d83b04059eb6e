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

# A patch cell takes a free spare of its function no further than this from
# where the cell belongs.
ECO_SPARE_REACH_UM := 50

# Revision A's routed database is the start. Another run may be named with
# REVA_RESULTS, whose 6_final.odb, .sdc and .def are read.
REVA_RESULTS  ?= $(RESULTS)
REVA_DB       := $(REVA_RESULTS)/6_final.odb
REVA_SDC      := $(REVA_RESULTS)/6_final.sdc
REVA_DEF      := $(REVA_RESULTS)/6_final.def

REVB_ORFS = $(ORFS) NUM_CORES=1 WORK_HOME=$(CURDIR)/$(REVB)/orfs \
              RESULTS_DIR=$(CURDIR)/$(REVB_RESULTS) REPORTS_DIR=$(CURDIR)/$(REVB)/reports \
              LOG_DIR=$(CURDIR)/$(REVB)/logs OBJECTS_DIR=$(CURDIR)/$(REVB)/objects

.PHONY: revb revb-src revb-synth revb-eco revb-gds revb-count revb-equiv revb-scan revb-targets check-negative-eco check-negative-eco-cut \
        check-negative-eco-spares check-negative-eco-hold check-negative-eco-setup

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
signoff-revisions: $(REVB)/design.json $(REVB_SYNTH)/$(TOP).v

# -----------------------------------------------------------------------------
# Patch, placement, routing and fill
# -----------------------------------------------------------------------------
ECO_SCRIPTS := flow/eco_revision_b.tcl flow/eco_netlist.tcl flow/annotate_routes.tcl flow/extract_routes.tcl

$(REVB_FINAL) $(REVB_RESULTS)/6_final.def $(REVB_RESULTS)/6_final.v $(REVB_RESULTS)/6_final.sdc \
$(REVB_RESULTS)/6_final.spef &: $(REVA_DB) $(REVA_SDC) $(ECO_SCRIPTS)
	rm -rf $(REVB_RESULTS) $(REVB)/reports $(REVB)/logs
	mkdir -p $(REVB_RESULTS) $(REVB)/reports $(REVB)/logs
	$(REVB_ORFS) ECO_START_DB=$(abspath $(REVA_DB)) ECO_START_SDC=$(abspath $(REVA_SDC)) \
	    ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) RUN_SCRIPT=flow/eco_revision_b.tcl RUN_LOG_NAME_STEM=eco run > /dev/null
	@grep -q '^ECO stage complete' $(REVB)/logs/eco.log || { tail -20 $(REVB)/logs/eco.log; exit 1; }
	@grep -e '^Spares taken' -e '^Cells added' -e '^Tied' -e '^Nets rerouted' -e '^Final' $(REVB)/logs/eco.log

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
	        ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) RUN_SCRIPT=flow/eco_revision_b.tcl RUN_LOG_NAME_STEM=eco run > /dev/null 2>&1; then \
	    echo "negative: the patch ran on an undecided zmax select"; status=1; \
	elif grep -q 'zmax of tile 0, but its net is not decided' $(ECO_NEGATIVE_CUT)/logs/eco.log; then \
	    echo "negative: the patch stopped on the undecided zmax select as expected"; status=0; \
	else \
	    echo "negative: the patch stopped for another reason"; status=1; \
	fi; \
	grep -e '^Error' -e '^Covered' $(ECO_NEGATIVE_CUT)/logs/eco.log $(ECO_NEGATIVE_CUT)/case.log | sed 's/^/    | /'; \
	exit $$status

# The patch must stop where the spares lack a cell type that it needs, and
# every cell that could stand in for it.
ECO_NEGATIVE_SPARES := $(CHECKS)/negative/eco_spares

check-negative-eco-spares: $(REVA_DB) $(REVA_SDC)
	@rm -rf $(ECO_NEGATIVE_SPARES) && mkdir -p $(ECO_NEGATIVE_SPARES)/results $(ECO_NEGATIVE_SPARES)/logs
	@CASE_DB=$(REVA_DB) CASE_OUT=$(abspath $(ECO_NEGATIVE_SPARES))/start.odb \
	    $(PIN) $(LAYOUT_CMD) tests/cases/eco_spares_short.tcl > $(ECO_NEGATIVE_SPARES)/case.log 2>&1 \
	    || { echo "negative: the short spares case was not built"; tail -5 $(ECO_NEGATIVE_SPARES)/case.log; exit 1; }
	@if $(ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(ECO_NEGATIVE_SPARES))/orfs \
	        RESULTS_DIR=$(abspath $(ECO_NEGATIVE_SPARES))/results REPORTS_DIR=$(abspath $(ECO_NEGATIVE_SPARES))/reports \
	        LOG_DIR=$(abspath $(ECO_NEGATIVE_SPARES))/logs OBJECTS_DIR=$(abspath $(ECO_NEGATIVE_SPARES))/objects \
	        ECO_START_DB=$(abspath $(ECO_NEGATIVE_SPARES))/start.odb ECO_START_SDC=$(abspath $(REVA_SDC)) \
	        ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) RUN_SCRIPT=flow/eco_revision_b.tcl RUN_LOG_NAME_STEM=eco run > /dev/null 2>&1; then \
	    echo "negative: the patch ran without spare AND4 and NAND4 gates"; status=1; \
	elif grep -q '^Error.*no free spare for eco_config_zero_0 (AND4' $(ECO_NEGATIVE_SPARES)/logs/eco.log; then \
	    echo "negative: the patch stopped on the missing AND4 and NAND4 spares as expected"; status=0; \
	else \
	    echo "negative: the patch stopped for another reason"; status=1; \
	fi; \
	grep -e '^Error' -e '^Spare AND4' $(ECO_NEGATIVE_SPARES)/logs/eco.log $(ECO_NEGATIVE_SPARES)/case.log | sed 's/^/    | /'; \
	exit $$status

# The patch must meet a raised hold requirement on one of its own paths with
# spare delay cells or buffers alone, end over both margins, and keep
# revision A's base layers in sign-off's frozen check.
ECO_NEGATIVE_HOLD := $(CHECKS)/negative/eco_hold
ECO_HOLD_CASE     ?= tests/cases/eco_hold_short.sdc

check-negative-eco-hold: $(REVA_DB) $(REVA_SDC) $(REVA_DEF) $(REVB)/design.json
	@rm -rf $(ECO_NEGATIVE_HOLD) && mkdir -p $(ECO_NEGATIVE_HOLD)/results $(ECO_NEGATIVE_HOLD)/logs
	@if ! $(ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(ECO_NEGATIVE_HOLD))/orfs \
	        RESULTS_DIR=$(abspath $(ECO_NEGATIVE_HOLD))/results REPORTS_DIR=$(abspath $(ECO_NEGATIVE_HOLD))/reports \
	        LOG_DIR=$(abspath $(ECO_NEGATIVE_HOLD))/logs OBJECTS_DIR=$(abspath $(ECO_NEGATIVE_HOLD))/objects \
	        ECO_START_DB=$(abspath $(REVA_DB)) ECO_START_SDC=$(abspath $(REVA_SDC)) ECO_EXTRA_SDC=$(abspath $(ECO_HOLD_CASE)) \
	        ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) RUN_SCRIPT=flow/eco_revision_b.tcl RUN_LOG_NAME_STEM=eco run > /dev/null 2>&1; then \
	    echo "negative: the patch stopped on the hold case"; status=1; \
	elif ! grep -q '^Spare for hold at' $(ECO_NEGATIVE_HOLD)/logs/eco.log; then \
	    echo "negative: the patch took no spare delay cell or buffer, so the case missed no hold"; status=1; \
	elif ! $(PIN) signoff run signoff/wakatipu_tlr_b.toml --only frozen -D reva_def=$(REVA_DEF) \
	        -D revb_def=$(ECO_NEGATIVE_HOLD)/results/6_final.def --out $(ECO_NEGATIVE_HOLD)/frozen \
	        > $(ECO_NEGATIVE_HOLD)/frozen.log 2>&1; then \
	    echo "negative: the hold repair did not keep revision A's base layers"; status=1; \
	else \
	    echo "negative: the patch mended the hold miss on spares as expected"; status=0; \
	fi; \
	grep -e '^Error' -e '^Routed' -e '^Under' -e '^Spare for hold' -e '^Spares taken' -e '^Cells added' -e '^Final' \
	    $(ECO_NEGATIVE_HOLD)/logs/eco.log | sed 's/^/    | /'; \
	grep -s -e 'frozen' -e '^SIGNOFF' $(ECO_NEGATIVE_HOLD)/frozen.log | sed 's/^/    | /'; \
	exit $$status

# The patch must stop on a setup miss of one of its own paths, which no spare
# mends, and name the missed end.
ECO_NEGATIVE_SETUP := $(CHECKS)/negative/eco_setup
ECO_SETUP_CASE     ?= tests/cases/eco_setup_tight.sdc
ECO_SETUP_END      := u_regs.ack_rdata[16]

check-negative-eco-setup: $(REVA_DB) $(REVA_SDC)
	@rm -rf $(ECO_NEGATIVE_SETUP) && mkdir -p $(ECO_NEGATIVE_SETUP)/results $(ECO_NEGATIVE_SETUP)/logs
	@if $(ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(ECO_NEGATIVE_SETUP))/orfs \
	        RESULTS_DIR=$(abspath $(ECO_NEGATIVE_SETUP))/results REPORTS_DIR=$(abspath $(ECO_NEGATIVE_SETUP))/reports \
	        LOG_DIR=$(abspath $(ECO_NEGATIVE_SETUP))/logs OBJECTS_DIR=$(abspath $(ECO_NEGATIVE_SETUP))/objects \
	        ECO_START_DB=$(abspath $(REVA_DB)) ECO_START_SDC=$(abspath $(REVA_SDC)) ECO_EXTRA_SDC=$(abspath $(ECO_SETUP_CASE)) \
	        ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) RUN_SCRIPT=flow/eco_revision_b.tcl RUN_LOG_NAME_STEM=eco run > /dev/null 2>&1; then \
	    echo "negative: the patch ran to the end with the setup case"; status=1; \
	elif grep '^Error.*routed slack under the margins' $(ECO_NEGATIVE_SETUP)/logs/eco.log \
	        | grep -q -F 'setup $(ECO_SETUP_END)'; then \
	    echo "negative: the patch stopped on the setup miss at $(ECO_SETUP_END) as expected"; status=0; \
	else \
	    echo "negative: the patch stopped for another reason"; status=1; \
	fi; \
	grep -e '^Error' -e '^Routed' -e '^Under' $(ECO_NEGATIVE_SETUP)/logs/eco.log | sed 's/^/    | /'; \
	exit $$status

# -----------------------------------------------------------------------------
# Equivalence of the routed netlist with the revision B RTL
# -----------------------------------------------------------------------------
# The variables are private: inherited, they would give revision A's
# synthesis, a prerequisite of the routed database, revision B's file list.
# The spare registers that the patch took are named in the netlist copy as
# synthesis of revision B names its new registers, so that the check pairs
# them.
revb-equiv: private RTL_LIST  = $(REVB_RTL_LIST)
revb-equiv: private EQUIV_DIR = $(realpath $(REVB))/equiv
revb-equiv: $(REVB_RESULTS)/6_final.v $(REVB_SYNTH)/$(TOP).v
	rm -rf $(REVB)/equiv && mkdir -p $(REVB)/equiv/in
	$(PIN) $(REF_CMD) > $(REVB)/equiv/reference.log 2>&1 || { tail -20 $(REVB)/equiv/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/\boutput(\s*\[15:0\]\s*)scan_out;/wire$$1scan_out;/' \
	    $(REVB_RESULTS)/6_final.v > $(EQUIV_IN)/netlist.v
	while read spare register; do \
	    grep -q " $$spare (" $(EQUIV_IN)/netlist.v || { echo "revb-equiv: no instance $$spare"; exit 1; }; \
	    sed -i "s| $$spare (| \\\\$$register (|" $(EQUIV_IN)/netlist.v; \
	done < $(REVB_RESULTS)/spare_registers.txt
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
# Spare cells
# -----------------------------------------------------------------------------
# Spares of each revision by type, region and clock, taken and free
SPARES := $(BUILD)/spares

.PHONY: spare-inventory
spare-inventory: $(FINAL_DB) $(REVB_FINAL)
	@mkdir -p $(SPARES)
	INVENTORY_DB=$(FINAL_DB) INVENTORY_OUT=$(SPARES)/rev_a.txt \
	    $(PIN) $(LAYOUT_CMD) scripts/spare_inventory.tcl > $(SPARES)/rev_a.log 2>&1 || { tail -5 $(SPARES)/rev_a.log; exit 1; }
	INVENTORY_DB=$(REVB_FINAL) INVENTORY_OUT=$(SPARES)/rev_b.txt \
	    $(PIN) $(LAYOUT_CMD) scripts/spare_inventory.tcl > $(SPARES)/rev_b.log 2>&1 || { tail -5 $(SPARES)/rev_b.log; exit 1; }
	@tail -q -n 1 $(SPARES)/rev_a.log $(SPARES)/rev_b.log

# -----------------------------------------------------------------------------
# Targets of revision B
# -----------------------------------------------------------------------------
# The floorplan is revision A's, since revision B keeps it.
revb-targets: $(REVB_FINAL) $(REVB_RESULTS)/6_final.def
	@$(MAKE) --no-print-directory check-targets CLOCK_DB=$(REVB_FINAL) CLOCK_SPEF=$(REVB_RESULTS)/6_final.spef \
	    TARGETS_LAYOUT_DEF=$(REVB_RESULTS)/6_final.def TARGETS_ROUTED_DEF=$(REVB_RESULTS)/6_final.def
