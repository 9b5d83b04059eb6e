# =============================================================================
# tools.mk  Commands of the synthesis, layout and equivalence tools
# =============================================================================

SYNTH_EXE  := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE  := eqcheck
SIM_EXE    := poppy

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------
# RVT comes first, so flops and clock buffers are RVT. The macros come last,
# because the first library sets the time unit.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS    := $(foreach vt,RVT LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib
SYNTH_LIBS := $(SS_LIBS) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Libraries, typical and fast corners
# -----------------------------------------------------------------------------
corner_libs = $(foreach vt,RVT LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(TOP) $(RTL_LIST) $(SDC) $(SYNTH_DIR) $(NUM_CORES) $(SYNTH_LIBS)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The routed stages extract their wires with OpenROAD, as sign-off does
# (flow/extract_routes.tcl).
EXTRACT_CMD  := /usr/local/bin/openroad -no_splash -exit
# The layout tool's hold repair also pads ends that meet the margin narrowly,
# unless told to repair only the ends that miss it. The routed stages of
# revision A repair only those (flow/eco_timing.tcl).
HOLD_REPAIR_ARGS := -hold_missed_only
LAYOUT_VARS  := OPENROAD_EXE=$(LAYOUT_EXE) EXTRACT_CMD='$(EXTRACT_CMD)' HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)'
LAYOUT_CMD    = $(LAYOUT_EXE) -no_splash -exit

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
EQUIV_JOB_TEMPLATE := tools/eqcheck_job.yaml
REF_CMD   = $(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
              --remove-port scan_out -o $(EQUIV_IN)/reference.v \
              --findings $(EQUIV_IN)/findings.txt $(RTL_SOURCES)
EQUIV_CMD = $(EQUIV_EXE) --config job.yaml
