# =============================================================================
# func.sdc  Function mode constraints
# =============================================================================

set mode func

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period              909
set core_setup_uncertainty   27.3
set fabric_period            2500
set fabric_setup_uncertainty 75

# -----------------------------------------------------------------------------
# Interfaces, outside share of each path
# -----------------------------------------------------------------------------
set west_delay               590
set east_delay               410
set south_delay              1250
set test_delay_share         0.5

source constraints/wakatipu_tlr.sdc
