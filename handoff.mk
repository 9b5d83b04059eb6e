# =============================================================================
# handoff.mk  Hand-off views of each revision
# =============================================================================

HANDOFF       := build/handoff
REV_A_RESULTS ?= $(RESULTS)
REV_B_RESULTS ?= build/revb/results
REV_C_RESULTS ?= build/revc/results
RCX_RULES     := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
EXTRACT_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
COMMON_SDC    := constraints/wakatipu_tlr.sdc

# The flow writes its constraints with the database.
$(RESULTS)/6_final.sdc: $(FINAL_DB) ;

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------
# The SRAM views are typical only and stand in every corner.
ss_LIBS := $(SS_LIBS) $(MACRO_LIBS)
tt_LIBS := $(subst _SS_,_TT_,$(SS_LIBS)) $(MACRO_LIBS)
ff_LIBS := $(subst _SS_,_FF_,$(SS_LIBS)) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------
# Arguments: revision, results folder, corner, further targets and their
# variables. Each corner is written in a session of its own.
define corner_views
$(HANDOFF)/$(1)/$(TOP)_$(3).lib $(HANDOFF)/$(1)/$(TOP)_$(3).spef $(4) &: \
        $(2)/6_final.odb $(HANDOFF)/logs/$(1)/views.sdc flow/write_abstract.tcl flow/annotate_routes.tcl flow/extract_routes.tcl
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	ABSTRACT_DB=$(2)/6_final.odb ABSTRACT_LIBS='$($(3)_LIBS)' RCX_RULES=$(RCX_RULES) \
	EXTRACT_CMD='$(EXTRACT_CMD)' EXTRACT_LEFS='$(EXTRACT_LEFS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	ABSTRACT_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(3).spef ABSTRACT_DEF=$(HANDOFF)/logs/$(1)/$(3)_extract.def \
	ABSTRACT_SDC=$(HANDOFF)/logs/$(1)/views.sdc \
	ABSTRACT_LIB=$(HANDOFF)/$(1)/$(TOP)_$(3).lib ABSTRACT_LIBRARY=$(TOP)_$(3) $(5) \
	    $(PIN) $(LAYOUT_CMD) flow/write_abstract.tcl > $(HANDOFF)/logs/$(1)/$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$(1)/$(3).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Views of one revision
# -----------------------------------------------------------------------------
# Arguments: revision, results folder, and the prefix of its mode
# constraints' names.
define revision_views
$(1)_VIEWS := $(foreach ext,odb def gds v lef,$(HANDOFF)/$(1)/$(TOP).$(ext)) \
              $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(TOP)_$(corner).lib $(HANDOFF)/$(1)/$(TOP)_$(corner).spef) \
              $(foreach mode,func shift,$(HANDOFF)/$(1)/$(TOP)_$(mode).sdc)

$(HANDOFF)/$(1)/$(TOP).%: $(2)/6_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

# Copy of the flow's constraints without the port drivers
$(HANDOFF)/logs/$(1)/views.sdc: $(2)/6_final.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(call corner_views,$(1),$(2),ss,$(HANDOFF)/$(1)/$(TOP).lef,ABSTRACT_LEF=$(HANDOFF)/$(1)/$(TOP).lef)
$(call corner_views,$(1),$(2),tt)
$(call corner_views,$(1),$(2),ff)

# Each mode is written as sign-off holds it, with the static test inputs at
# their level.
$(HANDOFF)/$(1)/$(TOP)_%.sdc: $(2)/6_final.odb $(HANDOFF)/$(1)/$(TOP)_ss.spef constraints/$(3)%.sdc \
        $(COMMON_SDC) flow/write_mode_sdc.tcl
	MODE_DB=$(2)/6_final.odb MODE_LIBS='$(ss_LIBS)' MODE_SPEF=$(HANDOFF)/$(1)/$(TOP)_ss.spef \
	MODE_SDC=constraints/$(3)$$*.sdc MODE_OUT=$$@ SIGNOFF_MODE=$$* \
	    $(PIN) $(LAYOUT_CMD) flow/write_mode_sdc.tcl > $(HANDOFF)/logs/$(1)/$$*_sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$(1)/$$*_sdc.log; exit 1; }

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_VIEWS)
endef

$(eval $(call revision_views,rev_a,$(REV_A_RESULTS)))
$(eval $(call revision_views,rev_b,$(REV_B_RESULTS)))
$(eval $(call revision_views,rev_c,$(REV_C_RESULTS)))

HANDOFF_VIEWS := $(rev_a_VIEWS) $(rev_b_VIEWS) $(rev_c_VIEWS)

.PHONY: handoff
handoff: handoff-rev_a handoff-rev_b handoff-rev_c

# -----------------------------------------------------------------------------
# View check
# -----------------------------------------------------------------------------
# The timing views of one revision are read back together, one corner each,
# and the clock-to-output delay of each output must fall from SS through TT
# to FF.
VIEW_REVISION ?= rev_a

.PHONY: check-views
check-views:
	VIEW_DIR=$(HANDOFF)/$(VIEW_REVISION) VIEW_TOP=$(TOP) VIEW_WRAPPER=$(HANDOFF)/logs/$(VIEW_REVISION)/view_top.v \
	    $(PIN) sta -no_splash -exit scripts/check_views.tcl
