# =============================================================================
# checks_tools.mk  Simulator and layout commands for the block checks
# =============================================================================

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------
# Timing checks and specify paths stay off, because the cell models run at
# zero delay apart from the flops' own clock-to-output delay.
FOUR_STATE_SIM      := poppy sim
FOUR_STATE_OPTS     := -nospecify --timescale 1ns/1ps --build-threads 4 --threads 1
FOUR_STATE_FILELIST := -f
FOUR_STATE_TOP      := --top
FOUR_STATE_SEED     := --seed

# -----------------------------------------------------------------------------
# Layout database access
# -----------------------------------------------------------------------------
# The layout tool reads its own databases, which the open tools cannot.
CHECK_LAYOUT_CMD := /usr/local/bin/laypnr -no_splash -exit -threads 4
