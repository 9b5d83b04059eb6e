# =============================================================================
# config_fast.mk  Layout settings for the 1.2 GHz grade
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# -----------------------------------------------------------------------------
# Netlist, constraints and libraries
# -----------------------------------------------------------------------------
export VERILOG_FILES   = $(PROJECT_ROOT)/build/fast/synth/wakatipu_tlr.v
export SDC_FILE        = $(PROJECT_ROOT)/constraints/fast_func.sdc
export FUNC_SDC        = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Every pin where revision A has it (make pin-plan)
export FOOTPRINT_TCL          = $(FLOW_SCRIPTS)/pin_plan.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# SLVT clock buffers. With RVT ones the tree's insertion at SS was 420 to 450
# ps, and the 5% derates on its launch and capture branches cost the worst
# paths of every class 40 to 70 ps after the common part's credit.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12_ASAP7_75t_SL \
                                -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                                -max_skew 25
