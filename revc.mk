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
