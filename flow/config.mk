# =============================================================================
# config.mk  Layout settings for wakatipu_tlr
# =============================================================================

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

export DESIGN_NAME     = wakatipu_tlr
export DESIGN_NICKNAME = wakatipu_tlr
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist, constraints and libraries
# -----------------------------------------------------------------------------
# Synthesis runs ahead of this flow and leaves its netlist in RESULTS_DIR.
export VERILOG_FILES   = $(PROJECT_ROOT)/build/flow/synth/wakatipu_tlr.v
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC        = $(SDC_FILE)
export CORNER          = WC
export ASAP7_USE_VT    = RVT LVT SLVT

# Repair sees the slow corner for setup and the fast one for hold. The SRAM
# views are typical only and serve both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die and core are fixed in the outline script. The figure below is the
# target that the floorplan check holds each netlist to in that outline.
export STARTING_UTILIZATION = 52
export BANK_CHANNEL_UM      = 16
export QUEUE_CHANNEL_UM     = 20
export WEST_BAND_UM         = 20
export MACRO_HALO_UM        = 1
export CHANNEL_MOUTH_UM     = 8
export MOUTH_STRIP_UM       = 16
export MOUTH_STRIP_DEPTH_UM = 12
export MOUTH_STRIP_DENSITY  = 40
export QUEUE_CHANNEL_DENSITY = 40

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL        = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export MACRO_ROWS_HALO_X    = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y    = $(MACRO_HALO_UM)
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PITCH_X_UM     = 20
export SPARE_PITCH_Y_UM     = 15
export SPARE_CLUSTER_WIDTH_UM = 5
export SPARE_KEEPOUT_UM     = 2

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/route_layers.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/spare_clocks.tcl
export SPARE_CLOCK_NEIGHBOURS = 24
export SPARE_CLOCK_SHARE      = 4
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/mouth_strips_off.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/check_supply.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/check_supply.tcl
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/macro_clocks_off.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx16f_ASAP7_75t_R -tree_buf BUFx12_ASAP7_75t_R \
                                -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                                -max_skew 25
export SRAM_CLOCK_LEAD_PS     = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/eco_timing.tcl
export EXTRACT_LEFS                 = $(TECH_LEF) \
                                      $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                                      $(ADDITIONAL_LEFS)
export ROUTED_SETUP_MARGIN_PS       = 5
export ROUTED_SETUP_RESERVE_PS      = 25
export ROUTED_HOLD_MARGIN_PS        = 5
export ROUTED_HOLD_RESERVE_PS       = 2
export HOLD_TRIM_SLOW_FLOOR_PS      = 22
export HOLD_TRIM_FAST_FLOOR_PS      = 10
export HOLD_TRIM_SETUP_FLOOR_PS     = 50
export HOLD_TRIM_RESERVE_PS         = 2
export HOLD_TRIM_RESIZE_SETUP_PS    = 60
export HOLD_TRIM_SWAP_RESERVE_PS    = 0.5
export VT_SETUP_FLOOR_PS            = 30
export VT_HOLD_FLOOR_PS             = 15
export VT_PORT_SETUP_FLOOR_PS       = 40
export VT_ECO_REGISTERS             = u_depth_table.t3_bounds*
export VT_ECO_SETUP_FLOOR_PS        = 70
export VT_PASS_SLACKS_PS            = 200 120 80 60 45 35
export PORT_SETUP_PORTS             = bin_ready slow 65 prim_data* slow 32 prim_valid slow 32 \
                                      prim_data* fast 160 prim_valid fast 160

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_rc.tcl
