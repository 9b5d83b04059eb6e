# =============================================================================
# revc.mk  Revision C, a functional ECO on revision B's routed database
# =============================================================================

REVC          := build/revc
REVC_SRC      := $(REVC)/src
REVC_RTL_LIST := $(REVC_SRC)/files.f
REVC_PATCH    := eco/revision_c.patch
REVC_SYNTH    := $(REVC)/synth
REVC_RESULTS  := $(REVC)/results
REVC_FINAL    := $(REVC_RESULTS)/6_final.odb

.PHONY: revc-src

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# Revision C's patch applies on top of revision B's, to a copy of the frozen
# RTL.
$(REVC_RTL_LIST): $(REVB_PATCH) $(REVC_PATCH) $(wildcard $(REVA_RTL)/*)
	rm -rf $(REVC_SRC) && mkdir -p $(REVC_SRC)
	cp -r $(REVA_RTL) $(REVC_SRC)/rtl
	patch -s -p1 -d $(REVC_SRC) --no-backup-if-mismatch < $(REVB_PATCH)
	patch -s -p1 -d $(REVC_SRC) --no-backup-if-mismatch < $(REVC_PATCH)
	sed -e 's|^rtl/|$(REVC_SRC)/rtl/|' $(REVC_SRC)/rtl/files.f > $@

revc-src: $(REVC_RTL_LIST) $(REVC)/design.json

# Revision C's design description for sign-off names the patched copy.
$(REVC)/design.json: design.json $(REVC_RTL_LIST)
	sed -e 's|"rtl/|"$(REVC_SRC)/rtl/|' design.json > $@

# -----------------------------------------------------------------------------
# Reference synthesis
# -----------------------------------------------------------------------------
# As revision B's: the equivalence reference and the source of its hints.
$(REVC_SYNTH)/$(TOP).v: private RTL_LIST  = $(REVC_RTL_LIST)
$(REVC_SYNTH)/$(TOP).v: private SYNTH_DIR = $(REVC_SYNTH)
$(REVC_SYNTH)/$(TOP).v: $(REVC_RTL_LIST) $(SDC_FILES) $(SYNTH_SCRIPT)
	@mkdir -p $(REVC_SYNTH)
	$(PIN) $(SYNTH_CMD) > $(REVC_SYNTH)/synth.log 2>&1 || { tail -20 $(REVC_SYNTH)/synth.log; exit 1; }

revc-synth: $(REVC_SYNTH)/$(TOP).v

signoff-revisions: $(REVC)/design.json $(REVC_SYNTH)/$(TOP).v

# -----------------------------------------------------------------------------
# Patch, routing and fill
# -----------------------------------------------------------------------------
# Revision B's routed database is the start, and the spares are those of
# revision A that revision B left free.
REVC_SCRIPTS := flow/eco_revision_c.tcl flow/eco_netlist.tcl flow/annotate_routes.tcl flow/extract_routes.tcl

REVC_ORFS = $(ORFS) NUM_CORES=1 WORK_HOME=$(CURDIR)/$(REVC)/orfs \
              RESULTS_DIR=$(CURDIR)/$(REVC_RESULTS) REPORTS_DIR=$(CURDIR)/$(REVC)/reports \
              LOG_DIR=$(CURDIR)/$(REVC)/logs OBJECTS_DIR=$(CURDIR)/$(REVC)/objects

$(REVC_FINAL) $(REVC_RESULTS)/6_final.def $(REVC_RESULTS)/6_final.v $(REVC_RESULTS)/6_final.sdc \
$(REVC_RESULTS)/6_final.spef &: $(REVB_FINAL) $(REVB_RESULTS)/6_final.sdc $(REVC_SCRIPTS)
	rm -rf $(REVC_RESULTS) $(REVC)/reports $(REVC)/logs
	mkdir -p $(REVC_RESULTS) $(REVC)/reports $(REVC)/logs
	$(REVC_ORFS) ECO_START_DB=$(abspath $(REVB_FINAL)) ECO_START_SDC=$(abspath $(REVB_RESULTS)/6_final.sdc) \
	    ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) RUN_SCRIPT=flow/eco_revision_c.tcl RUN_LOG_NAME_STEM=eco run > /dev/null
	@grep -q '^ECO stage complete' $(REVC)/logs/eco.log || { tail -20 $(REVC)/logs/eco.log; exit 1; }
	cp $(REVB_RESULTS)/spare_registers.txt $(REVC_RESULTS)/spare_registers.txt
	@grep -e '^Spare' -e '^Cells added' -e '^Nets rerouted' -e '^Final' $(REVC)/logs/eco.log

revc-eco: $(REVC_FINAL)

$(REVC_RESULTS)/6_final.gds: $(REVC_RESULTS)/6_final.def
	$(REVC_ORFS) do-gds > $(REVC)/logs/gds.log 2>&1 || { tail -20 $(REVC)/logs/gds.log; exit 1; }

revc-gds: $(REVC_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Cell count, equivalence, scan and targets
# -----------------------------------------------------------------------------
# The count is taken against revision A, whose cells both patches keep.
revc-count: $(REVC_FINAL) $(REVA_DEF)
	COUNT_START_DEF=$(REVA_DEF) COUNT_DB=$(REVC_FINAL) COUNT_LIMIT=$(REVB_BUDGET) \
	    $(PIN) $(LAYOUT_CMD) scripts/eco_count.tcl

# The spare registers that revision B took are named as synthesis of the
# patched RTL names them, as for revision B.
revc-equiv: private RTL_LIST  = $(REVC_RTL_LIST)
revc-equiv: private EQUIV_DIR = $(realpath $(REVC))/equiv
revc-equiv: $(REVC_RESULTS)/6_final.v $(REVC_SYNTH)/$(TOP).v
	rm -rf $(REVC)/equiv && mkdir -p $(REVC)/equiv/in
	$(PIN) $(REF_CMD) > $(REVC)/equiv/reference.log 2>&1 || { tail -20 $(REVC)/equiv/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/\boutput(\s*\[15:0\]\s*)scan_out;/wire$$1scan_out;/' \
	    $(REVC_RESULTS)/6_final.v > $(EQUIV_IN)/netlist.v
	while read spare register; do \
	    grep -q " $$spare (" $(EQUIV_IN)/netlist.v || { echo "revc-equiv: no instance $$spare"; exit 1; }; \
	    sed -i "s| $$spare (| \\\\$$register (|" $(EQUIV_IN)/netlist.v; \
	done < $(REVC_RESULTS)/spare_registers.txt
	cp -r $(REVC_SYNTH)/stages $(EQUIV_IN)/stages
	sed -e "s|TOP|$(TOP)|g" -e "s|THREADS|$(NUM_CORES)|" \
	    -e "s|LIBERTY|$(shell echo $(SYNTH_LIBS) | sed 's/ /, /g')|" $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIV_CMD) > equiv.out 2>&1; status=$$?; tail -5 equiv.out; exit $$status

revc-scan: $(REVC_RESULTS)/6_final.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(REVC_RESULTS)/6_final.v SCAN_DIR=$(REVC)/checks/scan

revc-targets: $(REVC_FINAL) $(REVC_RESULTS)/6_final.def
	@$(MAKE) --no-print-directory check-targets CLOCK_DB=$(REVC_FINAL) CLOCK_SPEF=$(REVC_RESULTS)/6_final.spef \
	    TARGETS_LAYOUT_DEF=$(REVC_RESULTS)/6_final.def TARGETS_ROUTED_DEF=$(REVC_RESULTS)/6_final.def

.PHONY: revc revc-synth revc-eco revc-gds revc-count revc-equiv revc-scan revc-targets revc-masks

revc: revc-synth revc-eco revc-gds revc-count revc-equiv revc-scan

# -----------------------------------------------------------------------------
# Mask layers of revision C
# -----------------------------------------------------------------------------
# Against revision A, whose base layers every revision keeps, and against
# revision B, from which revision C is a second stepping.
revc-masks: $(MASK_A_GDS) $(MASK_B_GDS) $(REVC_RESULTS)/6_final.gds
	$(MASK_CMD) $(MASK_A_GDS) $(REVC_RESULTS)/6_final.gds $(MASK_TOP) build/masks/mask_layers_c_a.txt \
	    --csv build/masks/mask_layers_c_a.csv
	$(MASK_CMD) $(MASK_B_GDS) $(REVC_RESULTS)/6_final.gds $(MASK_TOP) build/masks/mask_layers_c_b.txt \
	    --csv build/masks/mask_layers_c_b.csv

# -----------------------------------------------------------------------------
# Routed layout picture of revision C, drawn as revision A's
# -----------------------------------------------------------------------------
doc/layout_c.png: $(REVC_RESULTS)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(REVC)/routed.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(REVC)/routed_picture.log 2>&1
	convert $(REVC)/routed.png -resize 720x -colors 64 $@

# -----------------------------------------------------------------------------
# Spare cells after both patches
# -----------------------------------------------------------------------------
.PHONY: revc-spare-inventory
revc-spare-inventory: $(REVC_FINAL)
	@mkdir -p $(SPARES)
	INVENTORY_DB=$(REVC_FINAL) INVENTORY_OUT=$(SPARES)/rev_c.txt \
	    $(PIN) $(LAYOUT_CMD) scripts/spare_inventory.tcl > $(SPARES)/rev_c.log 2>&1 || { tail -5 $(SPARES)/rev_c.log; exit 1; }
	@tail -q -n 1 $(SPARES)/rev_c.log
